#!/usr/bin/env python3
# One SDC for a sign-off mode

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="write a mode's SDC files as one, in sign-off's order")
    parser.add_argument("config", help="the sign-off configuration, signoff/sdeq.toml")
    parser.add_argument("mode", help="the mode's name there (func, shift)")
    parser.add_argument("out")
    parser.add_argument("--without", nargs="+", default=[], metavar="COMMAND",
                        help="commands to leave out, for a timing view")
    args = parser.parse_args()

    # find the mode's files
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    files = [mode["sdc"] for mode in config.get("mode", []) if mode.get("name") == args.mode]
    if len(files) != 1 or not files[0]:
        sys.exit(f"mode_sdc: {args.config} has no single mode {args.mode} with SDC files")

    # Copy each file whole, but for the commands left out. One that runs on
    # to a second line can't be dropped line by line, so it stops the copy.
    leave_out = re.compile(r"^\s*(" + "|".join(map(re.escape, args.without)) + r")\b") if args.without else None
    lines = [f"# {args.mode} mode, the SDC files of {args.config} in its order\n"]
    dropped = {command: 0 for command in args.without}
    for path in files[0]:
        with open(path) as handle:
            text = handle.read().splitlines(keepends=True)
        lines.append(f"\n# {path}\n")
        for line in text:
            match = leave_out.match(line) if leave_out else None
            if match:
                if line.rstrip().endswith("\\"):
                    sys.exit(f"mode_sdc: {path}: {match.group(1)} runs on to a second line")
                dropped[match.group(1)] += 1
                continue
            lines.append(line if line.endswith("\n") else line + "\n")

    missing = [command for command, count in dropped.items() if not count]
    if missing:
        sys.exit(f"mode_sdc: mode {args.mode} has no {' or '.join(missing)} to leave out")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    note = "".join(f", {count} {command} left out" for command, count in dropped.items())
    print(f"mode_sdc: {args.out} from {len(files[0])} files{note}")


if __name__ == "__main__":
    main()
