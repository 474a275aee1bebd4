import re
import sys

# turns one output port of a flat netlist into an internal wire
source, port, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", header, count=1)
header = re.sub(r",\s*$", "", header)
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                      lambda m: "%swire%s %s;" % (m.group(1), m.group(2) or "", port),
                      body, count=1, flags=re.M)
if count != 1:
    sys.exit("no output named %s" % port)
open(target, "w").write(header + body)
