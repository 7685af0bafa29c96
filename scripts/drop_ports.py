#!/usr/bin/env python3
"""Copy a flat netlist with the named output buses taken off the top module's ports."""
import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
if not start:
    sys.exit(f"drop_ports: module {top} not found in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]
header_end = body.index(";")
header, rest = body[:header_end], body[header_end:]
for port in ports:
    pattern = re.escape(port)
    header, count = re.subn(r"\s*,?\s*\\?" + pattern + r"\b(?=\s*[,)])", "", header)
    if count == 0:
        sys.exit(f"drop_ports: port {port} not in the header of {top}")
    rest, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?\\?" + pattern + r"\s*;", f"wire \\1{port};", rest)
    if count == 0:
        sys.exit(f"drop_ports: no output declaration of {port}")
header = re.sub(r"\(\s*,", "(", header)
open(target, "w").write(text[:start.start()] + header + rest + text[end:])
