# the L outline dropped, so the abstract is its bounding box
/^ *LAYER OVERLAP ;/,/^ *END$/{/^ *END$/!d}
