import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(";")
header = text[:header_end]
for port in ports:
    header = re.sub(rf"(\(\s*|,\s*)\\?{re.escape(port)}\s*(?=[,)])", lambda m: "" if m.group(1).startswith("(") else "", header)
    header = re.sub(r"\(\s*,", "(", header)
body = text[header_end:]
for port in ports:
    declared = re.search(rf"^\s*wire(\s+\[[^\]]*\])?\s+\\?{re.escape(port)}\s*;", body, flags=re.M)
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)\n",
                          "" if declared else r"\1wire\2\n", body, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(header + body)
