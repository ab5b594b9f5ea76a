import re
import sys

# The netlist gains unconnected flops until its cell area has grown by about
# 15,000 um2, as if the design had outgrown the frozen outline.
path = sys.argv[1]
text = open(path).read()
match = re.search(r"\bmodule\s+sed\s*\(", text)
if match is None:
    sys.exit(f"{path}: no module sed")
end = text.index("endmodule", match.end())
flops = "".join(f"  DFFHQNx1_ASAP7_75t_L oversized_{index} ();\n" for index in range(40000))
open(path, "w").write(text[:end] + flops + text[end:])
print(f"{path}: 40000 flops added")
