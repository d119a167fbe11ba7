#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from drfe_dsp import MASK32, Resampler, words_to_samples  # noqa: E402
from drfe_model import System, UNDELIVERED_PAIRS, VARIANTS  # noqa: E402
import bench_script as bs  # noqa: E402
import scenarios  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/make_vectors.py"


class Expected:
    """Model results for one run, checked for independence of the block's internal latencies."""

    def __init__(self, builder, end_cycle):
        self.builder = builder
        self.run = builder.run_description(end_cycle)
        self.timings = [timing for timing in VARIANTS if builder.reader_turn is None
                        or timing.take + timing.turn <= builder.reader_turn]
        self.results = [System(self.run, timing).simulate() for timing in self.timings]
        self.nominal = self.results[0]
        self.check_latency_independence()
        self.segments = self.output_segments()

    def fail(self, text):
        raise SystemExit(f"{self.builder.name}: {text}")

    def open_end_cuts(self):
        """Units and log entries of each open-ended pass that every timing has.

        A header or fill taken within the AXI latency of a STOP falls to the old pass in some timings and to
        none in others, so such a pass may end with one unit more or less.
        """
        unit_cuts = {}
        log_cuts = {}
        for pass_number in self.builder.open_ends:
            for index, seg in enumerate(self.nominal.segments):
                if seg.pass_number != pass_number:
                    continue
                reasons = {result.segments[index].end_reason for result in self.results}
                lengths = [len(result.segments[index].units) for result in self.results]
                if reasons != {"stop"} or max(lengths) - min(lengths) > 1:
                    self.fail(f"open-ended pass {pass_number}: ends {sorted(reasons)} with {lengths} units")
                unit_cuts[index] = min(lengths)
            counts = [sum(1 for item in result.log if item[0] == pass_number) for result in self.results]
            if max(counts) - min(counts) > 1:
                self.fail(f"open-ended pass {pass_number}: {counts} log entries")
            log_cuts[pass_number] = min(counts)
        return unit_cuts, log_cuts

    def check_latency_independence(self):
        base = self.nominal
        base_timing = self.timings[0]
        unit_cuts, log_cuts = self.open_end_cuts()

        def common_log(result):
            return [item for item in result.log if item[0] not in log_cuts or item[1] < log_cuts[item[0]]]

        for result, timing in zip(self.results[1:], self.timings[1:]):
            if len(result.segments) != len(base.segments):
                self.fail(f"segment count {len(result.segments)} vs {len(base.segments)} with {timing}")
            if [d[1] for d in result.drops] != [d[1] for d in base.drops]:
                self.fail(f"drops differ with {timing}: {result.drops} vs {base.drops}")
            for number, (seg, ref) in enumerate(zip(result.segments, base.segments)):
                keys = [u.key() for u in seg.units][:unit_cuts.get(number)]
                ref_keys = [u.key() for u in ref.units][:unit_cuts.get(number)]
                if keys != ref_keys:
                    first = next((i for i, (a, b) in enumerate(zip(keys, ref_keys)) if a != b), min(len(keys), len(ref_keys)))
                    self.fail(f"segment {number} units differ with {timing} at unit {first}: "
                              f"{keys[first:first + 2]} vs {ref_keys[first:first + 2]}")
            log = [(p, n, e & ~(MASK32 << 17)) for p, n, e, _ in common_log(result)]
            ref_log = [(p, n, e & ~(MASK32 << 17)) for p, n, e, _ in common_log(base)]
            if log != ref_log:
                self.fail(f"log differs with {timing}")
            # tags must agree within the tolerance for latencies near the nominal ones only, since fills
            # chain from the last header's tag and carry any difference in it from gap to gap
            if abs(timing.lag - base_timing.lag) <= 15 and abs(timing.queue - base_timing.queue) <= 15:
                for (_, _, entry, _), (_, _, ref_entry, _) in zip(common_log(result), common_log(base)):
                    spread = abs(((entry >> 17) & MASK32) - ((ref_entry >> 17) & MASK32))
                    if spread > bs.TAG_TOLERANCE - 16:
                        self.fail(f"tag spread {spread} with {timing}")
        for result in self.results:
            for seg in result.segments:
                for free_margin, queue_margin in seg.margins:
                    if abs(free_margin) < 12:
                        self.fail(f"buffer space {free_margin} words from the limit at a header")
            close = [m for m in result.fill_margins if abs(m) < 4]
            if close:
                self.fail(f"a header arrives within {close[0]:.1f} cycles of a fill")

    def output_segments(self):
        """Non-empty output segments: (min pairs, expected pairs, nominal segment)."""
        segments = []
        for index, seg in enumerate(self.nominal.segments):
            variants = [result.segments[index] for result in self.results]
            longest = max(variants, key=lambda s: len(s.stream()))
            samples = words_to_samples(longest.stream())
            engine_counts = [len(s.pair_times) for s in variants]
            delivered = [s.delivered() for s in variants]
            resampler = Resampler(seg.table, seg.kp, seg.ki)
            ceiling = max(engine_counts) + (0 if seg.end_reason == "end" else 64)
            pairs = resampler.run(samples, limit=ceiling)
            if resampler.overflow:
                self.fail(f"segment {index}: Farrow value outside 22 bits: {resampler.overflow[:4]}")
            seg.resampler = resampler
            seg.expected = pairs
            low = max(0, min(delivered) - 16)
            # a pass ended by its table delivers all its pairs but the last ones, whatever the timing
            if seg.end_reason == "end":
                if len(pairs) != len(seg.pair_times):
                    self.fail(f"segment {index}: {len(pairs)} pairs from the stream, {len(seg.pair_times)} made")
                pairs = pairs[:max(0, len(pairs) - UNDELIVERED_PAIRS)]
                low = len(pairs)
            if seg.pass_number in self.builder.min_override:
                low = self.builder.min_override[seg.pass_number]
            if pairs:
                segments.append((low, pairs, seg))
        return segments


def write_lines(path, lines, note):
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}{note}\n")
        handle.write("\n".join(lines))
        handle.write("\n")


def hex36(kind, value):
    return f"{kind:01x}{value & MASK32:08x}"


def write_run(builder, expected, directory):
    name = builder.name
    base = os.path.join(directory, name)
    header = f" (run {name})"

    # run parameters
    run_words = [0xD4FE0001, builder.dsp_period, builder.adc_periods[0][2], builder.adc_phase,
                 builder.sta_start & MASK32, builder.sta_start >> 32, bs.TAG_TOLERANCE,
                 builder.watchdog, bs.QUIET_CYCLES, builder.seed]
    write_lines(base + ".run", [f"{w & MASK32:08x}" for w in run_words], header)

    # clk_adc script
    lines = [hex36(code, arg) for code, arg in builder.adc_ops] + [hex36(bs.ADC_END, 0)]
    write_lines(base + ".adc", lines, header)

    # expected output
    lines = []
    for low, pairs, _ in expected.segments:
        lines.append(hex36(2, low))
        zeros = 0
        for value in pairs:
            if value == 0:
                zeros += 1
                continue
            if zeros:
                lines.append(hex36(1, zeros) if zeros > 1 else hex36(0, 0))
                zeros = 0
            lines.append(hex36(0, value))
        if zeros:
            lines.append(hex36(1, zeros) if zeros > 1 else hex36(0, 0))
    lines.append(hex36(0xF, 0))
    write_lines(base + ".out", lines, header)

    # expected log, in the order that the model wrote it
    log = expected.nominal.log
    write_lines(base + ".log", [f"{entry:016x}" for _, _, entry, _ in log] or ["0000000000000000"], header)

    # loop references
    if builder.loop_refs is not None:
        nostep, noloop = builder.loop_refs
        lines = [hex36(2, len(nostep))] + [hex36(0, v) for v in nostep] + [hex36(0, v) for v in noloop]
        write_lines(base + ".ref", lines, header)
    elif os.path.exists(base + ".ref"):
        os.remove(base + ".ref")

    # clk_cfg script, with model values filled in
    lines = []
    for code, arg, data in builder.cfg_ops:
        values = [value(expected) if callable(value) else value for value in data]
        if callable(arg):
            arg = arg(expected)
        lines.append(hex36(1, code << 24 | (arg & 0xFFFFFF)))
        lines += [hex36(0, value) for value in values]
    lines.append(hex36(1, bs.OP_END << 24))
    write_lines(base + ".cfg", lines, header)


def main():
    parser = argparse.ArgumentParser(description="Write tb/vectors/<run>.* for drfe_tb from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    names = args.runs or list(scenarios.RUNS)
    for name in names:
        builder, end_cycle = scenarios.RUNS[name]()
        expected = Expected(builder, end_cycle)
        for check in builder.checks:
            check(expected)
        dropouts, crossing = scenarios.dropouts_lose_nothing(expected)
        spans = scenarios.one_unit_per_frame_time(expected)
        write_run(builder, expected, args.out)
        pairs = sum(len(p) for _, p, _ in expected.segments)
        print(f"{name}: {len(expected.segments)} output segments, {pairs} pairs, "
              f"{len(expected.nominal.log)} log entries, {end_cycle} cycles, "
              f"{dropouts} dropouts ({crossing} across a second's end) lose no frame, "
              f"{spans} spans hold one unit a frame time")


if __name__ == "__main__":
    main()
