"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    source, target, *names = sys.argv[1:]
    text = open(source).read()
    for name in names:
        declaration = re.compile(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(name)}\s*;")
        if not declaration.search(text):
            sys.exit(f"{source}: no output {name}")
        text = declaration.sub(lambda match: f"wire {match[1] or ''}{name};", text, count=1)
        header = re.compile(rf"(\bmodule\s+\w+\s*\([^;]*?),\s*{re.escape(name)}\b", re.S)
        text, count = header.subn(r"\1", text, count=1)
        if not count:
            sys.exit(f"{source}: {name} is not in the port list, or is its first port")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
