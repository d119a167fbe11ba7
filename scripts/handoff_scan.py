import argparse
import collections
import sys

PROTOCOL = [
    ("test_mode", "1 through shift and capture, 0 in functional operation"),
    ("scan_en", "1 to shift, 0 to capture"),
    ("scan_clk", "at most 25 MHz; every chain shifts on its rising edge; held low from 100 ns before to 100 ns after"
                 " each change of test_mode or scan_en"),
    ("clk_cfg", "carries the scan_clk waveform in shift and capture, which both test modes are timed with; the clk_cfg"
                " registers shift and capture on scan_clk"),
    ("clk_dsp, clk_adc", "run at speed (120 MHz) for the capture and may run throughout"),
    ("resets", "dsp_rst_n, adc_rst_n and cfg_rst_n held high in shift and capture"),
    ("load", "with scan_clk low, test_mode and scan_en high, then one scan_clk pulse a bit"),
    ("capture", "with scan_clk low, scan_en low; each fast clock's controller then gives two full pulses of its own"
                " clock (launch and capture), starting 4 to 6 of its cycles after it sees scan_en fall, and no other"
                " pulse; after at least 16 cycles of the slower fast clock and 100 ns from the scan_en change, one"
                " scan_clk pulse captures the clk_cfg registers"),
    ("unload", "with scan_clk low, scan_en high, then shift out while the next pattern shifts in"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edges = {}
    with open(arguments.edges) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"handoff_scan: register {fields[0] if fields else '?'} has no scan_clk edge")
            edges[fields[0]] = (fields[1], fields[2:])

    chains = collections.defaultdict(list)
    with open(arguments.chains) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                sys.exit(f"handoff_scan: {arguments.chains} line {number} is not 'chain domain instance'")
            chain, domain, instance = int(fields[0]), fields[1], fields[2]
            if instance not in edges:
                sys.exit(f"handoff_scan: chain {chain} register {instance} is not clocked by scan_clk in shift mode")
            if edges[instance][1] != ["rise"]:
                sys.exit(f"handoff_scan: chain {chain} register {instance} shifts on {' '.join(edges[instance][1])}")
            chains[chain].append((domain, instance))
    if sorted(chains) != list(range(16)):
        sys.exit(f"handoff_scan: chains {sorted(chains)} found, not 0 to 15")

    lines = [
        f"# Scan chains of drfe, written by scripts/handoff_scan.py from {arguments.chains} and the scan_clk edges",
        f"# of a shift-mode session on {arguments.database}.",
        "",
        "PROTOCOL",
    ]
    lines += [f"{signal:<18}{text}" for signal, text in PROTOCOL]
    lines += ["", "CHAINS", f"{'chain':<7}{'scan_in':<14}{'scan_out':<14}{'clock':<10}{'edge':<6}{'length':>7}   domains"]
    for chain, registers in sorted(chains.items()):
        domains = collections.Counter(domain for domain, _ in registers)
        mix = ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items()))
        lines.append(f"{chain:<7}{f'scan_in[{chain}]':<14}{f'scan_out[{chain}]':<14}{'scan_clk':<10}{'rise':<6}"
                     f"{len(registers):>7}   {mix}")
    lines += ["", "REGISTERS",
              "# Position 1 is driven by scan_in, the last position drives scan_out. The domain is the register's",
              "# functional clock, and the instance is named as in the database.",
              f"{'chain':<7}{'position':>9}  {'domain':<9}{'cell':<18}instance"]
    for chain, registers in sorted(chains.items()):
        for position, (domain, instance) in enumerate(registers, 1):
            lines.append(f"{chain:<7}{position:>9}  {domain:<9}{edges[instance][0]:<18}{instance}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"SCAN {len(chains)} chains, {sum(len(registers) for registers in chains.values())} registers")


main()
