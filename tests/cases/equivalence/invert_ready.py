#!/usr/bin/env python3
import re
import sys

# an inverter in front of the D pin of the client_in_ready register: one cell
# more, and the block no longer matches its source
source, target = sys.argv[1], sys.argv[2]
register = r"\u_cli_in.client_in_ready$_SDFF_PP0_"

text = open(source).read()
start = text.find(register + " ")
if start < 0:
    raise SystemExit(f"no register {register} in {source}")
end = text.find(");", start)
match = re.search(r"\.D\(([^)]*)\)", text[start:end])
if not match:
    raise SystemExit(f"{register} has no D pin")
data = match.group(1).strip()
cell = text[start:end].replace(match.group(0), ".D(case_inverted)")
tail = text.rindex("endmodule")
header = text.index(");") + 3
text = (text[:header] + " wire case_inverted;\n" + text[header:start] + cell + text[end:tail]
        + f" INVx1_ASAP7_75t_R case_inverter (.A({data}),\n    .Y(case_inverted));\n" + text[tail:])
open(target, "w").write(text)
print(f"{target}: D of {register} inverted")
