import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_ports.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_ports: {port} is no port of {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port} in {source}")
    open(target, "w").write(text)


main()
