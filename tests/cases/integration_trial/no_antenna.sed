# every pin's antenna figures dropped, as the abstract was first written
/^ *ANTENNA/d
