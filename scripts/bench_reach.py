#!/usr/bin/env python3
"""Reads one log of tests/reach/ktx_reach_tb.sv and shows whether the run reached its cases."""
import argparse
import sys


def parse(path):
    events = []
    lines = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            lines.append(line)
            words = line.split()
            if len(words) >= 4 and words[0] == "REACH":
                events.append((int(words[1]), int(words[2]), words[3], words[4:]))
    return events, lines


def of(events, kind, *fields):
    found = []
    for clk, pclk, name, rest in events:
        if name == kind and all(str(f) == rest[i] for i, f in enumerate(fields) if f is not None):
            found.append((clk, pclk, rest))
    return found


def nearest(cycle, cycles):
    return min(cycles, key=lambda c: abs(c - cycle)) if cycles else None


def starts_of(events, flow):
    # first beats and context starts of a flow pair up in order
    beats = of(events, "in", flow)
    starts = of(events, "start", flow)
    return [(b[0], int(b[2][1]), int(b[2][2]), s[0]) for b, s in zip(beats, starts)]


def span(values):
    return f"{min(values)} to {max(values)}" if values else "none"


class Result:
    def __init__(self):
        self.misses = []
        self.notes = []

    def note(self, text):
        self.notes.append(text)

    def need(self, condition, text):
        if not condition:
            self.misses.append(text)


def workload(events, lines, result):
    full = [e for e in of(events, "in") if e[2][1] == "16384"]
    result.note(f"full-size first beats {len(full)}, spacing {span([b[0] - a[0] for a, b in zip(full, full[1:])])} cycles")
    result.need(len(full) >= 9, f"{len(full)} full-size records, 9 needed")
    outs = [e for e in of(events, "out") if e[0] >= (full[0][0] if full else 0)]
    flow1 = [int(o[2][1]) for o in outs if o[2][0] == "1"]
    result.note(f"generations of flow 1 in the stream {flow1}")
    result.need(len(flow1) >= 3 and flow1[1] != flow1[2], "record 5 of the stream did not switch")


def update(events, lines, result):
    # record start against the end of a derivation
    done = [e[0] for e in of(events, "done", 11, 0)]
    third = [s for s in starts_of(events, 11) if s[1] == 4][-28:]
    offered = [s[0] - nearest(s[3], done) for s in third]
    offsets = [s[3] - nearest(s[3], done) for s in third]
    result.note(f"sweep 1: first beat minus derivation end {offered}")
    result.note(f"sweep 1: record start minus derivation end {offsets}")
    result.need(len(offered) == 28, f"sweep 1 has {len(offered)} of 28 offsets")
    result.need(len(set(offered)) >= 20, f"sweep 1 first beats fall in only {len(set(offered))} distinct cycles")
    result.need(any(o < 0 for o in offsets) and any(o > 0 for o in offsets), "sweep 1 does not straddle the end")

    # request and switch against an install
    commands = [e[0] for e in of(events, "command", 1, 12)]
    records = starts_of(events, 12)
    seconds = [b for a, b in zip(records, records[1:]) if a[1] == 5 and a[2] == 1 and b[1] == 3][-37:]
    offsets = [s[3] - nearest(s[3], commands) for s in seconds]
    coarse, fine = offsets[:25], offsets[25:]
    result.note(f"sweep 2: switch start minus INSTALL arrival, coarse {coarse}")
    result.note(f"sweep 2: fine {fine}")
    result.need(len(offsets) == 37, f"sweep 2 has {len(offsets)} of 37 offsets")
    result.need(any(o < 0 for o in coarse) and any(o > 0 for o in coarse), "sweep 2 coarse offsets do not straddle")
    result.need(any(-4 <= o < 0 for o in fine) and any(0 <= o <= 4 for o in fine),
                "sweep 2 fine offsets miss the cycles around the command")

    # an install against the end of a derivation
    firsts = [e[0] for e in of(events, "in", 13, 5, 1)][-30:]
    bounds = firsts + [10 ** 12]
    before = during = after = 0
    offsets = []
    for low, high in zip(bounds, bounds[1:]):
        inside = lambda kind, *f: [e[0] for e in of(events, kind, *f) if low <= e[0] < high]
        command = inside("command", 1, 13)
        job = inside("job", 13, 0)
        end = inside("done", 13, 0)
        if not command:
            continue
        if not job or command[0] < job[0]:
            before += 1
        elif end and command[0] < end[0]:
            during += 1
            offsets.append(command[0] - end[0])
        else:
            after += 1
            offsets.append(command[0] - end[0] if end else None)
    result.note(f"sweep 3: INSTALL arrival minus derivation end {offsets}")
    result.note(f"sweep 3: {before} before the job started, {during} during it, {after} after it")
    result.need(during > 0 and after > 0, "sweep 3 does not straddle the end of the derivation")
    close = [o for o in offsets if o is not None and -4 <= o <= 4]
    result.need(len(close) > 0, "sweep 3: no INSTALL arrived within 4 cycles of the derivation end")


def errors(events, lines, result):
    job = of(events, "job", 21, 0)
    done = of(events, "done", 21, 0)
    if not job or not done:
        result.need(False, "no derivation of flow 21")
        return
    low = job[-1][0]
    high = [d[0] for d in done if d[0] > low][0]
    bad = [e for e in events if low <= e[0] <= high and (e[2] == "drop" or (e[2] == "start" and e[3][0] == "250"))]
    result.note(f"flood: {len(bad)} bad record drops inside the derivation from cycle {low} to {high}")
    result.need(len(bad) > 0, "no bad record reached the context manager during the derivation")


def stalls(events, lines, result):
    runs = [int(e[2][0]) for e in of(events, "blocked")]
    waits = [int(e[2][0]) for e in of(events, "slot_wait")]
    result.note(f"dispatcher waited for a free slot {len(waits)} times, longest {max(waits, default=0)} cycles")
    result.note(f"input blocked {len(runs)} times, longest {max(runs, default=0)} cycles")
    result.note(f"derivations {len(of(events, 'done', None, 0))}, drops {len(of(events, 'drop'))}")
    result.need(len(waits) > 0, "the dispatcher never waited for a free slot")


def apb(events, lines, result):
    writes = of(events, "apb", 1, "010")
    install = [w for w in writes if w[2][2] == f"{1 | 40 << 8:08x}" and w[2][3] == "0"]
    retire = [w for w in writes if w[2][2] == f"{2 | 40 << 8:08x}"]
    taken = of(events, "taken", 1, 40)
    if not install or not retire:
        result.need(False, "no INSTALL and RETIRE of flow 40")
        return
    result.note(f"RETIRE of flow 40 written {retire[0][1] - install[0][1]} pclk cycles after its INSTALL, "
                f"pslverr {retire[0][2][3]}, INSTALL taken by the core at pclk {taken[0][1] if taken else 'never'}")
    result.need(retire[0][2][3] == "1", "RETIRE written during the INSTALL was not refused")
    levels = [int(e[2][2], 16) >> 8 & 15 for e in of(events, "apb", 0, "014")]
    result.note(f"highest STATUS level {max(levels, default=0)}")
    result.need(8 in levels, "the event queue never reached 8")


def flows(events, lines, result):
    during = queued = late = 0
    margins = []
    for flow in range(256):
        command = of(events, "command", 2, flow)
        taken = of(events, "taken", 2, flow)
        job = of(events, "job", flow, 1)
        done = of(events, "done", flow, 1)
        if not (command and taken and job and done):
            late += 1
            continue
        if command[0][0] >= done[0][0]:
            late += 1
        elif command[0][0] < job[0][0]:
            queued += 1
        else:
            during += 1
        margins.append(done[0][0] - command[0][0])
    result.note(f"RETIRE arrivals: {during} while the install job ran, {queued} while it was queued, {late} after it ended")
    result.note(f"job end minus RETIRE arrival {span(margins)} cycles")
    result.need(late == 0, f"{late} RETIRE commands came after their install job")


def flag_banks(events, lines, result):
    writes = [e[0] for e in of(events, "flag", 33)]
    clears = [e[0] for e in of(events, "clear", 225, 1)][1:]
    offsets = [nearest(c, writes) - c for c in clears]
    result.note(f"record start of flow 33 minus event delivery of flow 225, by round {offsets}")
    result.need(0 in offsets, "no record start fell in the cycle of an event delivery")


def reset_core(events, lines, result):
    falls = of(events, "rst_n", 0)
    rises = of(events, "rst_n", 1)
    fall, rise = falls[-1], rises[-1]
    busy = [e for e in events if fall[0] - 400 <= e[0] < fall[0] and e[2] in ("in", "out")]
    result.note(f"{len(busy)} record beats began in the 400 cycles before rst_n fell")
    result.need(len(busy) > 0, "rst_n did not fall in mid-traffic")
    refused = [e for e in of(events, "apb", 1, "010") if fall[1] <= e[1] <= rise[1] and e[2][3] == "1"]
    result.need(len(refused) > 0, "no CMD was refused during the core reset")
    ready = [e for e in of(events, "ready") if e[0] >= rise[0]]
    if ready:
        result.note(f"s_axis_tready rose {ready[0][0] - rise[0]} cycles after the release, tvalid {ready[0][2][0]}")
    result.need(bool(ready) and ready[0][2][0] == "1", "no record waited for the first ready cycle")
    after = [e for e in of(events, "apb", 1, "010") if e[1] > rise[1]]
    if after:
        result.note(f"first CMD {after[0][1] - rise[1]} pclk cycles after the release, pslverr {after[0][2][3]}")


def reset_apb(events, lines, result):
    falls = of(events, "presetn", 0)
    cuts = []
    for k in range(8):
        word = f"{1 | (100 + k) << 8:08x}"
        write = [w for w in of(events, "apb", 1, "010") if w[2][2] == word]
        taken = of(events, "taken", 1, 100 + k)
        fall = [f for f in falls if write and f[1] >= write[0][1]]
        if write and fall:
            cuts.append((fall[0][1] - write[0][1], bool(taken) and taken[0][0] < fall[0][0]))
    result.note(f"command cuts, pclk cycles after the write and whether the core held it: {cuts}")
    result.need(len(cuts) == 8, f"{len(cuts)} of 8 command cuts found")
    rises = of(events, "presetn", 1)
    crossings = [e[1] for e in of(events, "crossing")]
    queued = [e[1] for e in of(events, "queued")]
    classes = {"over before the crossing": 0, "across the crossing": 0, "after the queue entry": 0}
    offsets = []
    for flow in range(121, 137):
        word = f"{1 | flow << 8:08x}"
        write = [w for w in of(events, "apb", 1, "010") if w[2][2] == word]
        done = of(events, "done", flow, 1)
        if not write or not done:
            continue
        fall = [f[1] for f in falls if f[1] >= write[0][1]][0]
        rise = [r[1] for r in rises if r[1] >= fall][0]
        start = [c for c in crossings if c >= done[0][1]][0]
        entry = [q for q in queued if q >= start][0]
        offsets.append(fall - start)
        if rise < start:
            classes["over before the crossing"] += 1
        elif fall <= entry:
            classes["across the crossing"] += 1
        else:
            classes["after the queue entry"] += 1
    result.note(f"event cuts, presetn fall minus the start of the event's crossing in pclk cycles: {offsets}")
    result.note("event cuts: " + ", ".join(f"{count} {name}" for name, count in classes.items()))
    result.need(len(offsets) == 16, f"{len(offsets)} of 16 event cuts found")
    result.need(classes["across the crossing"] > 0, "no apb reset fell across an event crossing")


def reset_both(events, lines, result):
    lengths = []
    for name in ("rst_n", "presetn"):
        falls = of(events, name, 0)
        rises = of(events, name, 1)
        for fall, rise in zip(falls[1:], rises[1:]):
            lengths.append((name, rise[0] - fall[0], rise[1] - fall[1]))
    result.note(f"resets held (clk, pclk edges): {lengths}")
    result.need(len(lengths) >= 6, f"{len(lengths)} resets after the first")
    result.need(all(c >= 4 and p >= 4 for _, c, p in lengths), "a reset was shorter than 4 edges of a clock")


TESTS = {"workload": workload, "update": update, "errors": errors, "stalls": stalls, "apb": apb, "flows": flows,
         "flag_banks": flag_banks, "reset_core": reset_core, "reset_apb": reset_apb, "reset_both": reset_both}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--test", required=True, choices=sorted(TESTS))
    args = parser.parse_args()
    events, lines = parse(args.log)
    result = Result()
    if not any(line == "BENCH PASS" for line in lines):
        result.misses.append("the run did not end with BENCH PASS")
    if not events:
        result.misses.append("the log holds no REACH lines")
    else:
        try:
            TESTS[args.test](events, lines, result)
        except (IndexError, ValueError) as error:
            result.misses.append(f"a case was not found in the log ({error})")
    for line in lines:
        if line.startswith(("FIGURE", "update of", "record start", "request and", "install events", "command transfers",
                            "install to", "event transfers", "INSTALL written")):
            print(f"  bench: {line}")
    for text in result.notes:
        print(f"  {text}")
    for text in result.misses:
        print(f"FAIL {args.test}: {text}")
    if result.misses:
        return 1
    print(f"PASS {args.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
