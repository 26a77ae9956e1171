#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# the form in which a block's config.mk includes the shared one
HERE = "$(dir $(lastword $(MAKEFILE_LIST)))"


def flow_config(block):
    return os.path.join(ROOT, "flow", block, "config.mk")


def read_settings(paths):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$")

    def read(path, depth):
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                include = re.match(r"^\s*include\s+(.+?)\s*$", line)
                if include:
                    target = include.group(1).replace(HERE, os.path.dirname(os.path.abspath(path)) + "/")
                    if "$" in target or depth > 4:
                        raise ValueError(f"{path}: cannot follow 'include {include.group(1)}'")
                    read(os.path.normpath(target), depth + 1)
                    continue
                match = pattern.match(line)
                if not match:
                    continue
                name, operator, value = match.groups()
                if operator == "?=" and name in values:
                    continue
                values[name] = value

    for path in paths:
        read(path, 0)
    for _ in range(5):
        for name, value in values.items():
            values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def tone_count(settings):
    # the top's TONES: a flow parameter, else what the top module passes to tse, else tse's default
    match = re.search(r"\bTONES\s+(\d+)", settings.get("VERILOG_TOP_PARAMS", ""))
    if match:
        return int(match.group(1))
    top = settings.get("DESIGN_NAME")
    if not top:
        raise ValueError("the flow settings name no DESIGN_NAME")
    path = os.path.join(ROOT, "rtl", f"{top}.sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\btse\s*#\s*\((?:[^;]*?,)?\s*\.TONES\s*\(\s*(\d+)\s*\)", text) or \
        re.search(r"\bparameter\s+int\s+TONES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"{path} sets no TONES")
    return int(match.group(1))


def design(block):
    # the design file that the block's sign-off configuration names
    path = os.path.join(ROOT, "signoff", f"{block}.toml")
    with open(path) as handle:
        match = re.search(r'^design\s*=\s*"([^"]+)"\s*$', handle.read(), re.M)
    if not match:
        raise ValueError(f"{path} names no design file")
    with open(os.path.join(ROOT, match.group(1))) as handle:
        found = json.load(handle)
    if found.get("top") != block:
        raise ValueError(f"{match.group(1)} has top {found.get('top')}, not {block}")
    return found


def main():
    parser = argparse.ArgumentParser(description="one fact of a block, for the shell scripts")
    parser.add_argument("block")
    parser.add_argument("fact", choices=["setting", "files", "defines"])
    parser.add_argument("name", nargs="?", help="the setting's name")
    args = parser.parse_args()
    try:
        if args.fact == "setting":
            settings = read_settings([flow_config(args.block)])
            if args.name not in settings:
                print(f"block_config: {args.block} sets no {args.name}", file=sys.stderr)
                return 1
            print(settings[args.name])
            return 0
        found = design(args.block)
    except (OSError, ValueError) as error:
        print(f"block_config: {error}", file=sys.stderr)
        return 1
    if args.fact == "files":
        print(" ".join(found["files"]))
    else:
        print(" ".join(f"-D{name}={value}" for name, value in found.get("bench", {}).get("defines", {}).items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
