import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for mode in ("func", "shift", "capture"):
    for corner in ("slow", "typ", "fast"):
        shutil.copy(os.path.join(source, f"drfe_{mode}_{corner}.lib"), target)


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    sys.exit("handoff_models_bad: unbalanced braces")


def pin_group(text, pin):
    start = text.index(f'pin("{pin}")')
    return start, group_end(text, start)


def read(name):
    with open(os.path.join(target, name)) as lib:
        return lib.read()


def write(name, text):
    with open(os.path.join(target, name), "w") as lib:
        lib.write(text)


# FAST MODEL WITH THE SLOW FIGURES
write("drfe_func_fast.lib", read("drfe_func_slow.lib").replace("drfe_func_slow", "drfe_func_fast"))

# HOLD ARC TAKEN OUT
text = read("drfe_func_typ.lib")
start, end = pin_group(text, "adc_valid")
pin = text[start:end]
arc = re.search(r"timing\(\) \{\s*related_pin : \"clk_adc\";\s*timing_type : hold_rising;", pin)
if arc is None:
    sys.exit("handoff_models_bad: adc_valid has no hold arc in drfe_func_typ.lib")
pin = pin[:arc.start()] + pin[group_end(pin, arc.start()):]
write("drfe_func_typ.lib", text[:start] + pin + text[end:])

# CLOCK-TO-OUTPUT MOVED
text = read("drfe_func_slow.lib")
start, end = pin_group(text, "out_valid")
pin = re.sub(r'values\("([^"]*)"\)', lambda match: 'values("' + ", ".join(
    f"{float(value) + 0.1:.5f}" for value in match.group(1).split(",")) + '")', text[start:end])
write("drfe_func_slow.lib", text[:start] + pin + text[end:])
