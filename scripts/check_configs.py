#!/usr/bin/env python3
import glob
import sys
import tomllib

RETIMED = "signoff/bongora_rsd.retimed.toml"


def main(paths):
    if not paths:
        paths = [p for p in sorted(glob.glob("signoff/*.toml"))
                 if p != RETIMED and not p.endswith(".limits.toml")]
    if not paths:
        print("FAIL configurations: none found in signoff/")
        return 1
    failures = 0
    for path in paths:
        try:
            with open(path, "rb") as stream:
                config = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL configurations: {path}: {error}")
            failures += 1
            continue
        include = config.get("include", [])
        if isinstance(include, str):
            include = [include]
        limits = [name for name in include if name.startswith("signoff/") and name.endswith(".limits.toml")]
        missing = ([] if len(limits) == 1 else ["one file of locked limits"]) + \
                  ([] if RETIMED in include else [RETIMED])
        if missing:
            print(f"FAIL configurations: {path} does not include {', '.join(missing)}")
            failures += 1
        else:
            print(f"{path}: includes {limits[0]}, {RETIMED}")
    if failures:
        return 1
    print(f"PASS configurations: {len(paths)} include the shared files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
