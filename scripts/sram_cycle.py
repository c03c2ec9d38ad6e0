#!/usr/bin/env python3
"""Back-to-back reads of the 512x32 SRAM macro at transistor level, and their timing.

    sram_cycle.py deck --period NS --out DIR [--reads N]
    sram_cycle.py table --period NS --out DIR [--reads N]

The circuit simulator reads no CDL, so the deck step rewrites the kit's CDL netlist of the macro
as SPICE in DIR. The kit's models are taken by path. The table step exits with 1 when a read
returns a wrong word or the waveforms do not reach the end of the last read.
"""
import argparse
import os
import sys

MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
BITS = 32
ADDR_BITS = 9

# the two words and where they go
WORD_A, ADDR_A = 0x55555555, 0x000
WORD_B, ADDR_B = 0xAAAAAAAA, 0x1FF


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2", *parts)


def net(name):
    return name.replace("<", "_").replace(">", "").replace("!", "")


def convert_cdl(source, target, short_ohms):
    """Rewrite CDL as SPICE: drop the '/' of instances, call the kit's MOS subcircuits with X,
    replace the LVS-only resistors by small resistors and flatten bus brackets in names."""
    joined = []
    for raw in open(source):
        line = raw.strip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:].strip()
        else:
            joined.append(line)

    out = []
    for line in joined:
        tokens = line.split()
        head = tokens[0].upper()
        if head.startswith("."):
            out.append(" ".join(net(t) for t in tokens))
        elif head.startswith("X"):
            out.append(" ".join(net(t) for t in tokens if t != "/"))
        elif head.startswith("M"):
            params = [t for t in tokens[6:] if t.split("=")[0].lower() not in ("nrd", "nrs")]
            out.append(" ".join(["X" + tokens[0]] + [net(t) for t in tokens[1:5]] + [tokens[5]] + params))
        elif head.startswith("R") and tokens[3].lower() == "lvsres":
            out.append(f"{tokens[0]} {net(tokens[1])} {net(tokens[2])} {short_ohms}")
        else:
            sys.exit(f"sram_cycle: unknown CDL line: {line[:80]}")
    with open(target, "w") as f:
        f.write("\n".join(out) + "\n")


def schedule(reads):
    """One operation per clock edge: the two writes, then reads of A and B in turn."""
    ops = [("write", ADDR_A, WORD_A), ("write", ADDR_B, WORD_B)]
    for k in range(reads):
        ops.append(("read", ADDR_A, WORD_A) if k % 2 == 0 else ("read", ADDR_B, WORD_B))
    return ops


def edges(args):
    return [args.first_edge + k * args.period for k in range(len(schedule(args.reads)) + 1)]


def pwl(levels, times, slew, vdd):
    """PWL for a signal holding levels[0] from time zero and levels[k] from times[k]."""
    points = [(0.0, levels[0])]
    for level, time in zip(levels[1:], times[1:]):
        if level != points[-1][1]:
            points += [(time, points[-1][1]), (time + slew, level)]
    text = " ".join(f"{t:.4f}n {v * vdd:g}" for t, v in points)
    return f"PWL({text})"


def write_deck(args):
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "macro.sp")
    convert_cdl(kit_path("libs.ref", "sg13g2_sram", "cdl", MACRO + ".cdl"), netlist, args.short_ohms)

    # one read more than measured, so that every measured read has a successor
    ops = schedule(args.reads + 1)
    clock_edges = edges(args)
    # inputs for edge k change after edge k-1, and later than the hold of about 0.85 ns that the
    # slow Liberty asks on A_ADDR and A_DIN, since an earlier change is taken by the old edge
    change = [0.0] + [t + args.launch for t in clock_edges[:len(ops) - 1]]
    stop = args.stop or clock_edges[-1] + args.tail

    lines = [f"* {MACRO} back-to-back reads, {args.corner}, {args.vdd} V, {args.temp} C, T = {args.period} ns"]
    lines.append(f".lib {kit_path('libs.tech', 'ngspice', 'models', 'cornerMOSlv.lib')} {args.corner}")
    lines.append(f".include {os.path.abspath(netlist)}")
    lines.append(f".temp {args.temp}")
    lines.append(f".options klu reltol={args.reltol} method=gear maxord=2")
    lines.append("")

    # supplies and ties
    lines.append(f"vdd vdd 0 {args.vdd}")
    lines.append(f"vdda vdda 0 {args.vdd}")
    lines.append("")

    # clock
    clock = [(0.0, 0.0)]
    for t in clock_edges:
        clock += [(t, 0.0), (t + args.slew, 1.0), (t + args.period / 2, 1.0), (t + args.period / 2 + args.slew, 0.0)]
    text = " ".join(f"{t:.4f}n {v * args.vdd:g}" for t, v in clock)
    lines.append(f"vclk a_clk 0 PWL({text})")

    # registered inputs
    men = [1] * len(ops)
    wen = [1 if op == "write" else 0 for op, _, _ in ops]
    ren = [1 if op == "read" else 0 for op, _, _ in ops]
    lines.append(f"vmen a_men 0 {pwl(men, change, args.slew, args.vdd)}")
    lines.append(f"vwen a_wen 0 {pwl(wen, change, args.slew, args.vdd)}")
    lines.append(f"vren a_ren 0 {pwl(ren, change, args.slew, args.vdd)}")
    for bit in range(ADDR_BITS):
        levels = [(addr >> bit) & 1 for _, addr, _ in ops]
        lines.append(f"vaddr{bit} a_addr{bit} 0 {pwl(levels, change, args.slew, args.vdd)}")
    # data in holds the last written word during reads
    data = []
    for op, _, word in ops:
        data.append(word if op == "write" else (data[-1] if data else word))
    for bit in range(BITS):
        levels = [(word >> bit) & 1 for word in data]
        lines.append(f"vdin{bit} a_din{bit} 0 {pwl(levels, change, args.slew, args.vdd)}")
    lines.append("")

    # macro, with A_BM and A_DLY high and the BIST port off, pins in the order of the CDL:
    # A_ADDR, A_BIST_ADDR, A_BIST_BM, A_BIST_CLK, A_BIST_DIN, A_BIST_EN/MEN/REN/WEN, A_BM, A_CLK,
    # A_DIN, A_DLY, A_DOUT, A_MEN, A_REN, A_WEN, VDD, VDDARRAY, VSS
    pins = []
    pins += [f"a_addr{b}" for b in reversed(range(ADDR_BITS))]
    pins += ["0"] * ADDR_BITS
    pins += ["0"] * BITS
    pins += ["0"]
    pins += ["0"] * BITS
    pins += ["0", "0", "0", "0"]
    pins += ["vdd"] * BITS
    pins += ["a_clk"]
    pins += [f"a_din{b}" for b in reversed(range(BITS))]
    pins += ["vdd"]
    pins += [f"a_dout{b}" for b in reversed(range(BITS))]
    pins += ["a_men", "a_ren", "a_wen", "vdd", "vdda", "0"]
    lines.append("xsram " + " ".join(pins) + f" {MACRO}")
    for bit in range(BITS):
        lines.append(f"cdout{bit} a_dout{bit} 0 {args.load}f")
    lines.append("")

    probes = ["a_clk"] + [f"a_dout{b}" for b in range(BITS)] + [f"xsram.{n}" for n in args.probe]
    lines.append(".control")
    lines.append(f"pre_osdi {kit_path('libs.tech', 'ngspice', 'osdi', 'psp103.osdi')}")
    lines.append("save " + " ".join(probes))
    lines.append("set wr_singlescale")
    lines.append("set wr_vecnames")
    lines.append("option numdgt=6")
    # stop at each checkpoint and write what is there, so that a run cut short still leaves waveforms
    write = f"wrdata {os.path.abspath(os.path.join(args.out, 'partial.txt'))} " + " ".join(probes)
    checkpoints = [args.checkpoint * (k + 1) for k in range(int(stop / args.checkpoint))]
    checkpoints = [t for t in checkpoints if t < stop - 0.5]
    lines.append("echo parsed > progress.txt")
    if checkpoints:
        lines.append(f"stop when time > {checkpoints[0]}n")
    lines.append(f"tran {args.step}n {stop:.4f}n 0 {args.max_step}n")
    for reached, nxt in zip(checkpoints, checkpoints[1:] + [None]):
        lines.append(write)
        lines.append(f"echo {reached} ns >> progress.txt")
        lines.append("rusage time >> progress.txt")
        lines.append("delete all")
        if nxt is not None:
            lines.append(f"stop when time > {nxt}n")
        lines.append("resume")
    lines.append(f"wrdata {os.path.abspath(os.path.join(args.out, 'waves.txt'))} " + " ".join(probes))
    lines.append("quit")
    lines.append(".endc")
    lines.append(".end")

    deck = os.path.join(args.out, "deck.sp")
    with open(deck, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"sram_cycle: {deck}, {len(ops)} edges, stop {stop:.3f} ns")


def crossings(times, values, level, start, end):
    """Times in (start, end] where values cross level, linearly interpolated."""
    found = []
    for i in range(1, len(times)):
        if times[i] <= start:
            continue
        if times[i - 1] > end:
            break
        a, b = values[i - 1], values[i]
        if (a - level) * (b - level) < 0 or (b == level and a != level):
            t = times[i - 1] + (level - a) * (times[i] - times[i - 1]) / (b - a)
            if start < t <= end:
                found.append(t)
    return found


def sample(times, values, at):
    for i in range(1, len(times)):
        if times[i] >= at:
            a, b = values[i - 1], values[i]
            return a + (b - a) * (at - times[i - 1]) / (times[i] - times[i - 1])
    return None


def word_at(columns, times, at, vdd):
    """Word on A_DOUT at a time, or None if a bit is between 20 % and 80 % of VDD."""
    word = 0
    for bit in range(BITS):
        v = sample(times, columns[f"a_dout{bit}"], at)
        if v is None or 0.2 * vdd < v < 0.8 * vdd:
            return None
        word |= (1 if v > vdd / 2 else 0) << bit
    return word


def table(args):
    path = os.path.join(args.out, "partial.txt" if args.partial else "waves.txt")
    if not os.path.exists(path):
        sys.exit(f"sram_cycle: no waveforms in {path}")
    with open(path) as f:
        names = [n.lower() for n in f.readline().split()]
        rows = [[float(x) for x in line.split()] for line in f if line.strip()]
    columns = {n: [r[i] for r in rows] for i, n in enumerate(names)}
    times = [t * 1e9 for t in columns[names[0]]] if rows else []
    if "a_dout0" not in columns or not times:
        sys.exit("sram_cycle: waveforms without A_DOUT")

    ops = schedule(args.reads)
    clock_edges = edges(args)
    half = args.vdd / 2
    failed = False
    text = lambda w: "unsettled" if w is None else f"0x{w:08X}"
    print(f"T = {args.period} ns, {args.corner}, {args.vdd} V, {args.temp} C, waveforms to {times[-1]:.3f} ns")
    print("clock to data out is from A_CLK to each A_DOUT bit at 50 %; held is the first A_DOUT change "
          "after the next A_CLK edge, from that edge")
    print("read  addr   expected    clk-q min  clk-q max  held     next+{:<5}  next+{:<5}  result".format(
        args.early, args.late))
    for k, (op, addr, word) in enumerate(ops):
        if op != "read":
            continue
        if times[-1] < clock_edges[k + 1] + args.late:
            print(f"{k - 1:4d}  0x{addr:03X}  0x{word:08X}  not reached")
            failed = True
            continue
        clock = crossings(times, columns["a_clk"], half, clock_edges[k] - 0.1, clock_edges[k] + 0.5)
        following = crossings(times, columns["a_clk"], half, clock_edges[k + 1] - 0.1, clock_edges[k + 1] + 0.5)
        if not clock or not following:
            sys.exit(f"sram_cycle: no clock edge near {clock_edges[k]:.3f} ns")
        clock, following = clock[0], following[0]

        delays = []
        held = None
        for bit in range(BITS):
            values = columns[f"a_dout{bit}"]
            during = crossings(times, values, half, clock, following)
            if during:
                delays.append(during[-1] - clock)
            after = crossings(times, values, half, following, min(following + args.period, times[-1]))
            if after and (held is None or after[0] - following < held):
                held = after[0] - following

        settled = word_at(columns, times, following, args.vdd)
        early = word_at(columns, times, following + args.early, args.vdd)
        late = word_at(columns, times, following + args.late, args.vdd)
        ok = settled == word and early == word and late == word
        failed |= not ok
        low = f"{min(delays):.3f}" if delays else "-"
        high = f"{max(delays):.3f}" if delays else "-"
        hold = f"{held:.3f}" if held is not None else f">{min(args.period, times[-1] - following):.2f}"
        print(f"{k - 1:4d}  0x{addr:03X}  0x{word:08X}  {low:>9}  {high:>9}  {hold:>7}  {text(early):>10}  "
              f"{text(late):>10}  {'ok' if ok else 'FAIL'}")
    print("sram_cycle:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("action", choices=["deck", "table"])
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reads", type=int, default=3)
    parser.add_argument("--corner", default="mos_ss")
    parser.add_argument("--vdd", type=float, default=1.08)
    parser.add_argument("--temp", type=float, default=125)
    parser.add_argument("--slew", type=float, default=0.15, help="input and clock ramp in ns")
    parser.add_argument("--launch", type=float, default=1.2, help="input change after the clock edge in ns")
    parser.add_argument("--first-edge", type=float, default=1.0)
    parser.add_argument("--tail", type=float, default=2.0, help="time simulated past the last edge in ns")
    parser.add_argument("--stop", type=float, help="end of the transient in ns, for a short trial")
    parser.add_argument("--load", type=float, default=5.0, help="A_DOUT load in fF")
    parser.add_argument("--step", type=float, default=0.01, help="output step in ns")
    parser.add_argument("--max-step", type=float, default=0.05, help="largest time step in ns")
    parser.add_argument("--checkpoint", type=float, default=2.5, help="interval of partial waveform writes in ns")
    parser.add_argument("--reltol", type=float, default=1e-3)
    parser.add_argument("--short-ohms", type=float, default=0.1)
    parser.add_argument("--partial", action="store_true", help="tabulate the last checkpoint of a running deck")
    parser.add_argument("--early", type=float, default=0.75)
    parser.add_argument("--late", type=float, default=1.6)
    parser.add_argument("--probe", nargs="*", default=["a_pulse", "a_dclk", "a_rclk", "a_eclk"])
    args = parser.parse_args()
    if args.action == "deck":
        write_deck(args)
        return 0
    return table(args)


if __name__ == "__main__":
    sys.exit(main())
