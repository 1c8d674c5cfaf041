"""Drop output ports from a flat netlist, keeping their nets as wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()


def drop_from_header(match):
    ports = [p.strip() for p in match.group(2).split(",")]
    kept = [p for p in ports if p.split("[")[0] not in names]
    return match.group(1) + ",\n    ".join(kept) + match.group(3)


text = re.sub(r"(module\s+\w+\s*\()([^)]*)(\);)", drop_from_header, text, count=1)
for name in names:
    text = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;",
                  lambda m: "wire" + (m.group(1) or "") + " " + name + ";", text)
sys.stdout.write(text)
