"""Drop the parameter list of black-box instances from a netlist, for STA."""

import re
import sys


def main():
    module, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    pattern = re.compile(r"(\n\s*" + re.escape(module) + r")\s*#\(.*?\n\s*\)\s*(\S+\s*\()", re.S)
    text, count = pattern.subn(r"\1 \2", text)
    if count == 0:
        sys.exit(f"no instance of {module} with parameters in {source}")
    open(target, "w").write(text)
    print(f"{count} instances of {module} written without parameters to {target}")


if __name__ == "__main__":
    main()
