import argparse
import bisect
import collections
import csv
import os
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["setup", "hold", "output_late", "output_early", "insertion_min", "insertion_max"]

CHECK_PASSED = 0
CHECK_FAILED = 1
CHECK_NOT_RUN = 2


class NotRun(Exception):
    pass


# LIBERTY
# Groups, simple and complex attributes, as nested lists of (name, arguments, body or value)
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]', text):
        yield match.group(0)


def parse_statements(stream, closing):
    statements = []
    for token in stream:
        if token == closing:
            return statements
        name = token
        mark = next(stream)
        if mark == ":":
            value = next(stream)
            while (token := next(stream)) != ";":
                value += " " + token
            statements.append((name, None, value.strip('"')))
        elif mark == "(":
            arguments = []
            while (token := next(stream)) != ")":
                if token != ",":
                    arguments.append(token.strip('"'))
            after = next(stream)
            if after == "{":
                statements.append((name, arguments, parse_statements(stream, "}")))
            elif after == ";":
                statements.append((name, arguments, None))
            else:
                statements.append((name, arguments, None))
                if after != "}":
                    raise NotRun(f"unexpected '{after}' after {name}")
                return statements
        else:
            raise NotRun(f"unexpected '{mark}' after {name}")
    if closing is not None:
        raise NotRun("the Liberty file ends inside a group")
    return statements


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(group, templates, load):
    body = group[2]
    values = [numbers(arguments[0]) for name, arguments, _ in body if name == "values"]
    if not values:
        raise NotRun(f"table {group[0]} has no values")
    values = [value for row in values for value in row]
    if len(values) == 1:
        return values[0]
    index = [numbers(arguments[0]) for name, arguments, _ in body if name == "index_1"]
    axis = index[0] if index else templates.get(group[1][0])
    if not axis or len(axis) != len(values):
        raise NotRun(f"table {group[0]} of template {group[1][0]} has no load axis of {len(values)} points")
    position = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def model_figures(path, load):
    with open(path) as lib:
        statements = parse_statements(tokens(lib.read()), None)
    library = [statement for statement in statements if statement[0] == "library"]
    if len(library) != 1:
        raise NotRun(f"{path} holds no single library group")
    body = library[0][2]
    templates = {}
    for name, arguments, group in body:
        if name == "lu_table_template":
            index = [numbers(item[1][0]) for item in group if item[0] == "index_1"]
            templates[arguments[0]] = index[0] if index else None
    cells = [group for name, arguments, group in body if name == "cell" and arguments == ["drfe"]]
    if len(cells) != 1:
        raise NotRun(f"{path} has no cell drfe")
    figures = {}
    for name, arguments, pin in cells[0]:
        if name == "bus":
            pins = [(item[1][0], item[2]) for item in pin if item[0] == "pin"]
        elif name == "pin":
            pins = [(arguments[0], pin)]
        else:
            continue
        for pin_name, pin_body in pins:
            capacitance = [float(value) for attribute, _, value in pin_body if attribute == "capacitance"]
            for attribute, _, timing in pin_body:
                if attribute != "timing":
                    continue
                fields = {key: value for key, arguments, value in timing if arguments is None}
                kind, related = fields.get("timing_type", "combinational"), fields.get("related_pin", "")
                tables = {key: (key, arguments, value) for key, arguments, value in timing if value is not None
                          and arguments is not None}
                if kind in ("setup_rising", "hold_rising"):
                    value = max(table_value(tables[key], templates, 0)
                                for key in ("rise_constraint", "fall_constraint") if key in tables)
                    figures[(pin_name, kind.split("_")[0], related)] = value
                elif kind == "rising_edge":
                    pin_load = (capacitance[0] if capacitance else 0) + load
                    value = max(table_value(tables[key], templates, pin_load)
                                for key in ("cell_rise", "cell_fall") if key in tables)
                    figures[(pin_name, "output_late", related)] = value
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if fields.get("timing_sense") == "positive_unate" and "cell_rise" in tables:
                        check = "insertion_min" if kind.startswith("min") else "insertion_max"
                        figures[(pin_name, check, pin_name)] = table_value(tables["cell_rise"], templates, 0)
                else:
                    raise NotRun(f"{path}: pin {pin_name} has an arc of type {kind} that the check does not read")
    return figures


# FLAT FIGURES
# The worst figure of each port, check and clock; the clock rows name each clock's ports.
def flat_figures(path):
    if not os.path.exists(path):
        raise NotRun(f"{path} is missing")
    figures, unconstrained, sources = {}, set(), collections.defaultdict(list)
    with open(path) as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise NotRun(f"{path} is empty")
    for row in rows:
        port, check, clock = row["port"], row["check"], row["clock"]
        if check == "source":
            sources[clock].append(port)
            continue
        if check not in CHECKS:
            raise NotRun(f"{path}: unknown check {check}")
        value = float(row["figure_ns"])
        key = (port, check, clock)
        pick = min if check in ("output_early", "insertion_min") else max
        figures[key] = pick(figures[key], value) if key in figures else value
        if row["constrained"] == "0":
            unconstrained.add(key)
    return figures, unconstrained, sources


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)

    problems, rows, notes = [], {}, collections.defaultdict(list)
    try:
        for mode in MODES:
            for corner in CORNERS:
                name = f"drfe_{mode}_{corner}.lib"
                path = os.path.join(arguments.models, name)
                if not os.path.exists(path):
                    raise NotRun(f"{path} is missing")
                model = model_figures(path, arguments.load)
                same, _, sources = flat_figures(os.path.join(arguments.flat, f"{mode}_{corner}_model.csv"))
                block, unconstrained, _ = flat_figures(os.path.join(arguments.flat, f"{mode}_{corner}_signoff.csv"))

                # Each flat figure against the model's arc from each port of its clock
                compared = []
                matched = set()
                for (port, check, clock), flat in sorted(same.items()):
                    if check == "output_early":
                        continue
                    ports = [port] if check.startswith("insertion") else sources.get(clock, [])
                    if not ports:
                        raise NotRun(f"{mode} {corner}: clock {clock} has no port")
                    for clock_port in ports:
                        key = (port, check, clock_port)
                        matched.add(key)
                        if key not in model:
                            problems.append(f"MISSING {name} {port} {check} {clock_port}: the flat timing has"
                                            f" {flat:.3f} ns and the model no arc")
                            continue
                        gap = model[key] - flat
                        if abs(gap) > arguments.tolerance:
                            problems.append(f"MISMATCH {name} {port} {check} {clock_port}: model {model[key]:.3f} ns,"
                                            f" flat {flat:.3f} ns under the model's conditions")
                    early = block.get((port, "output_early", clock)) if check == "output_late" else None
                    compared.append((port, check, clock, model.get((port, check, ports[0])), flat,
                                     block.get((port, check, clock)), early,
                                     (port, check, clock) in unconstrained))
                # A clock that enters on several ports has no flat insertion of each port
                shared = {port for ports in sources.values() if len(ports) > 1 for port in ports}
                for key in sorted(set(model) - matched):
                    if key[1].startswith("insertion") and key[0] in shared:
                        continue
                    problems.append(f"EXTRA {name} {key[0]} {key[1]} {key[2]}: the model has {model[key]:.3f} ns and"
                                    " the flat timing no path")
                rows[(mode, corner)] = compared
    except NotRun as error:
        with open(arguments.report, "w") as report:
            report.write(f"ERROR {error}\nThe check did not run.\n")
        print(f"handoff_timing_check: {error}", file=sys.stderr)
        sys.exit(CHECK_NOT_RUN)

    # REPORT
    lines = [f"database {arguments.database}", f"models {arguments.models}", f"flat timing {arguments.flat}",
             f"tolerance {arguments.tolerance} ns, outputs at the pin's capacitance plus {arguments.load * 1000:.0f} fF"]
    lines += problems
    lines.append(f"FIGURE handoff_model_mismatches {len(problems)}")
    lines.append("HANDOFF TIMING " + ("FAIL" if problems else "PASS"))
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    # RECORD
    write_rst(arguments, rows, problems)
    for line in problems[:40]:
        print(line)
    print(lines[-1])
    sys.exit(CHECK_FAILED if problems else CHECK_PASSED)


def ns(value):
    return "" if value is None else f"{value:.3f}"


def write_rst(arguments, rows, problems):
    # Largest effects of the block's own conditions, over every port and mode, for the text
    spread = collections.defaultdict(float)
    early = collections.defaultdict(float)
    for (mode, corner), compared in rows.items():
        for port, check, clock, model, same, block, output_early, unconstrained in compared:
            if block is not None and not check.startswith("insertion"):
                spread[(check, corner)] = max(spread[(check, corner)], block - same if check != "hold"
                                              else block - same)
            if output_early is not None and model is not None:
                early[corner] = max(early[corner], model - output_early)
    text = [
        "Hand-off timing models against the flat timing",
        "==============================================",
        "",
        "This record is written by ``make handoff-timing-check`` (``scripts/handoff_timing_check.py``).",
        f"Every timing model in ``{arguments.models}`` is compared with the flat timing of the database"
        f" ``{arguments.database}``, with the same parasitics (``drfe_slow.spef``, the nominal extraction and"
        " ``drfe_fast.spef``) and the same Liberty corner.",
        "The flat timing is taken twice for each mode and corner: under the model's conditions (the mode's constraints"
        f" less ``set_driving_cell`` and ``set_load``, without derates, {arguments.load * 1000:.0f} fF on every output)"
        " and under the block's own constraints (``sg13g2_buf_4`` at every input, 20 fF on every output, 5% derate"
        " early and late).",
        f"The model must match the first within {arguments.tolerance * 1000:.0f} ps on every port, check and clock, and"
        f" it {'does not' if problems else 'does'} ({len(problems)} differences over that).",
        "",
        "A setup or hold figure is the margin at the port against the capturing clock's edge at its clock port:"
        " the data delay from the port, less the clock's insertion delay, plus the register's own setup or hold time."
        " Uncertainty and the external delays are not in it.",
        "A late or early output figure is the arrival at the port after the launching clock's edge at its clock port,"
        f" with {arguments.load * 1000:.0f} fF on the port. The model's figure is read from its table at the pin's"
        f" capacitance plus {arguments.load * 1000:.0f} fF.",
        "Insertion is the earliest and latest arrival of a rising clock edge at the clock pins of its registers and"
        " macros, against the model's ``min_clock_tree_path`` and ``max_clock_tree_path``. It is not compared for"
        " ``scan_clk`` in shift and capture, which enters on several ports there.",
        "Each row gives the bit of a bus with the largest model figure; the check compares every bit.",
        "",
        "Where they differ and why",
        "-------------------------",
        "",
        "The model matches the flat timing under its own conditions, and differs from the flat timing under the block's"
        " constraints for these reasons.",
        "",
        "* The model carries no derate. Under the block's 5% derate the setup figures rise by up to"
        f" {max(spread[('setup', corner)] for corner in CORNERS):.3f} ns and the hold figures by up to"
        f" {max(spread[('hold', corner)] for corner in CORNERS):.3f} ns, and the late outputs by up to"
        f" {max(spread[('output_late', corner)] for corner in CORNERS):.3f} ns, with the driving cell's slew at the"
        " inputs. The chip applies its own derate to the model's arcs.",
        "* The model has one clock-to-output figure, the late one, which the chip also uses for hold. The early"
        " arrival under the block's constraints (last column) is up to"
        f" {max(early.values()) if early else 0:.3f} ns before it, so hold on the output ports must be judged with"
        " that margin.",
        "* The reset ports are bounded by ``set_max_delay 8.0 -ignore_clock_latency`` in func mode; the model turns the"
        " same paths into setup arcs against the own clock, counted from the clock port.",
        "* An output with a false path in the block's constraints (``scan_out`` in func and capture) keeps its"
        " clock-to-output arc in the model, marked unconstrained in the tables.",
        "",
    ]
    for mode in MODES:
        for corner in CORNERS:
            compared = rows.get((mode, corner), [])
            best = {}
            for row in compared:
                key = (port_group(row[0]), row[1], row[2])
                if key not in best or (row[3] or -1e9) > (best[key][3] or -1e9):
                    best[key] = row
            title = f"{mode}, {corner}"
            text += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
                     "   * - port", "     - check", "     - clock", "     - model ns",
                     "     - flat, model's conditions ns", "     - flat, block's constraints ns", "     - flat early output, block's constraints ns"]
            for key in sorted(best, key=lambda key: (CHECKS.index(key[1]), key[0])):
                port, check, clock, model, same, block, output_early, unconstrained = best[key]
                cells = [f"``{port}``", check.replace("_", " "), f"{clock}{' (unconstrained)' if unconstrained else ''}",
                         ns(model), ns(same), ns(block), ns(output_early)]
                text += [f"   * - {cells[0]}"] + [f"     - {cell}".rstrip() for cell in cells[1:]]
            text.append("")
    with open(arguments.rst, "w") as rst:
        rst.write("\n".join(text))


main()
