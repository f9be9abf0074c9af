#!/usr/bin/env python3
import re
import sys
import tomllib

CORNER = "ff_n40C_1v95"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: em_config.py SIGNOFF_TOML OUT_TOML")
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # the key must be new in the [power] table of this file
    power = tomllib.loads(text).get("power")
    if power is None:
        sys.exit(f"FAIL em-config: {source} has no [power] table")
    if "corner" in power:
        sys.exit(f"FAIL em-config: {source} already sets [power] corner = {power['corner']!r}")

    lines = text.splitlines(keepends=True)
    headers = [i for i, line in enumerate(lines) if re.match(r"\s*\[power\]\s*(#.*)?$", line)]
    if len(headers) != 1:
        sys.exit(f"FAIL em-config: {source} has {len(headers)} [power] header lines, expected 1")
    lines.insert(headers[0] + 1, f'corner = "{CORNER}"\n')
    result = "".join(lines)

    # the result differs from the source in that key alone
    expected = tomllib.loads(text)
    expected["power"]["corner"] = CORNER
    if tomllib.loads(result) != expected:
        sys.exit(f"FAIL em-config: inserting the corner into {source} changed other keys")

    with open(target, "w") as out:
        out.write(result)


if __name__ == "__main__":
    main()
