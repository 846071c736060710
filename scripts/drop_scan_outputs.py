import re
import sys

module, source, target = sys.argv[1:4]
text = open(source).read()

# the scan outputs become internal wires, since the RTL ties them low and the chains drive them
header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {module} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source} has no scan_out port")
kept = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"expected one scan_out declaration in {source}, found {count}")
open(target, "w").write(text)
