#!/usr/bin/env python3
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    configuration = tomllib.load(stream)
modes = configuration.get("mode", [])
if not modes:
    sys.exit("%s names no [[mode]]" % sys.argv[1])
for mode in modes:
    unknown = set(mode) - {"name", "sdc"}
    if unknown:
        sys.exit("mode %s: %s not followed here" % (mode.get("name"), ", ".join(sorted(unknown))))
    print("%s=%s" % (mode["name"], ",".join(mode["sdc"])))
