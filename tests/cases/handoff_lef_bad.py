import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    lines = lef.read().split("\n")

pin = None
damaged = set()
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["SIZE"]:
        lines[number] = line.replace(words[1], f"{float(words[1]) - 1:g}", 1)
        damaged.add("size")
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
    if pin == "adc_valid" and words[:1] == ["RECT"]:
        values = [float(value) for value in words[1:5]]
        lines[number] = f"        RECT {values[0]:g} {values[1] + 2:g} {values[2]:g} {values[3] + 2:g} ;"
        damaged.add("adc_valid")
    elif pin == "out_valid" and words[:2] == ["LAYER", "Metal3"]:
        lines[number] = line.replace("Metal3", "Metal4")
        damaged.add("out_valid")
    elif pin == "sta_pps" and words[:1] in (["PIN"], ["END"]):
        lines[number] = re.sub(r"\bsta_pps\b", "sta_pps_n", line)
        damaged.add("sta_pps")
    if words[:2] == ["END", "sta_pps"]:
        lines[number] = line.replace("sta_pps", "sta_pps_n")
        pin = None

if damaged != {"size", "adc_valid", "out_valid", "sta_pps"}:
    sys.exit(f"handoff_lef_bad: only {sorted(damaged)} found in {source}")
with open(target, "w") as lef:
    lef.write("\n".join(lines))
