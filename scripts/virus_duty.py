import argparse
import re
import sys

PIXEL_NS = 20.0
STRIP_BEATS = 512
FIFO_DEPTH = 8
PASS_END = 14                       # 13 cycles of pipeline drain and one to load the next pass
MEAN_CYCLES = 134                   # band mean of bands 1 to 6: 128 reads and six cycles to the sum
JOB_STARTS = 16                     # a band start and a strip start, up to eight cycles each

BUFFERS = {"S0": ("spec0", "spec1"), "S1": ("spec2", "spec3"), "B0": ("spec4", "spec5"),
           "B1": ("spec6", "spec7")}
SRAMS = [f"spec{i}" for i in range(8)] + [f"ref{i}" for i in range(4)]


class DutyError(Exception):
    pass


# SCHEDULE
# Each pass of the plan's schedule as (groups, source, destination). A group reads one word from
# each SRAM of the source and writes one to each SRAM of the destination, and takes two cycles
# with one butterfly unit: the reads go out in the first and the writes in the second.
def band_passes():
    passes = [(1024, "ref", "B0")]
    for number in range(2, 13):
        passes.append((1024, "B0" if number % 2 == 0 else "B1", "B1" if number % 2 == 0 else "B0"))
    return passes


def strip_passes():
    passes = [(512, "pixels", "S1")]
    for number in range(2, 26):
        source, destination = ("S1", "S0") if number % 2 == 0 else ("S0", "S1")
        if number <= 7:
            groups = 512
        elif number <= 12 or 14 <= number <= 18:
            groups = 1024
        elif number == 13:
            groups, source, destination = 2048, "product", "S1"
        else:
            groups = 608
        passes.append((groups, source, destination))
    return passes


def schedule(units=1):
    """Accesses and sequencer cycles of one full band (1 to 6) and one strip."""
    reads = dict.fromkeys(SRAMS, 0)
    writes = dict.fromkeys(SRAMS, 0)
    cycles = MEAN_CYCLES
    for groups, source, destination in band_passes() + strip_passes():
        cycles += 2 * groups // units + PASS_END
        for sram in BUFFERS[destination]:
            # the product writes one bank a group
            writes[sram] += groups // 2 if source == "product" else groups
        if source in BUFFERS:
            for sram in BUFFERS[source]:
                reads[sram] += groups
        elif source == "product":
            for sram in BUFFERS["S0"] + BUFFERS["B1"]:
                reads[sram] += groups // 2
        elif source == "pixels":
            for sram in BUFFERS["S0"]:
                reads[sram] += groups // 4
        elif source == "ref":
            # eight lines of each bank, sixteen reads a line, as the band mean pass reads too
            for bank in range(4):
                reads[f"ref{bank}"] += 8 * 16 + 8 * 16
    for sram in BUFFERS["S0"]:
        writes[sram] += STRIP_BEATS // 4
    groups = sum(groups for groups, _, _ in band_passes() + strip_passes())
    return {"reads": reads, "writes": writes, "sequencer": cycles, "butterflies": 2 * groups, "units": units,
            "feeds": 608}


# BENCH LOG
PATTERNS = {
    "window": r"^DUTY window from_ns (\d+) to_ns (\d+) cycles (\d+)$",
    "sram": r"^DUTY sram (\w+) men (\d+) wen (\d+) ren (\d+) read (\d+) write (\d+)$",
    "butterfly": r"^DUTY butterfly window (\d+) row (\d+) column (\d+) product (\d+)$",
    "magnitude": r"^DUTY magnitude feed (\d+) read_back (\d+)$",
    "sequencer": r"^DUTY sequencer idle (\d+) mean (\d+) run (\d+) drain (\d+) next (\d+)$",
    "beats": r"^DUTY beats (\d+)$",
    "idle": r"^DUTY idle input (\d+) refine (\d+) fit (\d+) other (\d+)$",
    "figure": r"^FIGURE virus_(from|to)_ns (\d+)$",
}


def read_log(path):
    found = {"sram": {}, "figure": {}, "units": 1}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.strip()
            units = re.search(r"reset values checked, (\d+) butterfly units$", line)
            if units:
                found["units"] = int(units.group(1))
            if not line.startswith(("DUTY", "FIGURE virus")):
                continue
            for kind, pattern in PATTERNS.items():
                match = re.match(pattern, line)
                if match:
                    break
            else:
                raise DutyError(f"{path}:{number}: unread line: {line}")
            if kind == "sram":
                found["sram"][match.group(1)] = [int(value) for value in match.groups()[1:]]
            elif kind == "figure":
                found["figure"][match.group(1)] = int(match.group(2))
            else:
                found[kind] = [int(value) for value in match.groups()]
    missing = [kind for kind in PATTERNS if kind not in found]
    missing += [sram for sram in SRAMS if sram not in found["sram"]]
    missing += [f"virus_{end}_ns" for end in ("from", "to") if end not in found["figure"]]
    if missing:
        raise DutyError(f"{path}: no line for {', '.join(missing)}")
    return found


def access_energies(path):
    """pJ of a read and of a write, from the A_CLK groups of the SRAM's Liberty."""
    text = open(path).read()
    start = text.find("pin(A_CLK)")
    if start < 0:
        raise DutyError(f"{path}: no pin A_CLK")
    energies = {}
    for name, when in (("read", r"A_MEN\s+&\s+!A_WEN\s+&\s+A_REN"), ("write", r"A_MEN\s+&\s+A_WEN\s+&\s+!A_REN")):
        match = re.search(r'when\s*:\s*"' + when + r'"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                          text[start:])
        if not match:
            raise DutyError(f"{path}: no {name} energy on A_CLK")
        energies[name] = float(match.group(1))
    return energies


# CHECKS
# The engine may wait only for the strip's beats at the pixel rate, for the refinement that holds
# it and for its job starts. A strip's S0 and S1 accesses must be the schedule's exactly, apart from
# the six read-backs of the refinement.
def judge(found, strips, core_ns):
    failures = []
    sched = schedule(found["units"])
    input_idle, refine_idle, fit_idle, other_idle = found["idle"]
    if abs(found["figure"]["from"] - found["window"][0]) > 1 or abs(found["figure"]["to"] - found["window"][1]) > 1:
        failures.append(f"window {found['window'][0]} to {found['window'][1]} ns, the bench's figures "
                        f"{found['figure']['from']} to {found['figure']['to']} ns")
    input_limit = ((STRIP_BEATS - FIFO_DEPTH) * PIXEL_NS / core_ns + 2 * FIFO_DEPTH) * strips
    if input_idle > input_limit:
        failures.append(f"the engine waits {input_idle} cycles for {strips} strips' beats, more than the pixel "
                        f"rate's {input_limit:.0f}")
    if fit_idle + other_idle > JOB_STARTS * strips:
        failures.append(f"the engine waits {fit_idle} cycles for a fit or report and {other_idle} otherwise, more "
                        f"than the {JOB_STARTS * strips} of {strips} strips' job starts")
    for buffer in ("S0", "S1"):
        for sram in BUFFERS[buffer]:
            _, _, _, reads, writes = found["sram"][sram]
            want_reads = sched["reads"][sram] * strips
            want_writes = sched["writes"][sram] * strips
            spare = 6 * strips if buffer == "S1" else 0
            if writes != want_writes or not want_reads <= reads <= want_reads + spare:
                failures.append(f"{sram} has {reads} reads and {writes} writes, the schedule {want_reads} "
                                f"(+{spare} read-backs) and {want_writes} for {strips} strips")
    return failures


def table(found, strips, energies, core_ns):
    sched = schedule(found["units"])
    _, _, cycles = found["window"]
    input_idle, refine_idle, _, _ = found["idle"]
    period = sched["sequencer"] + (refine_idle + input_idle) / strips + JOB_STARTS
    rows = []
    for sram in SRAMS:
        _, _, _, reads, writes = found["sram"][sram]
        per_strip = sched["reads"][sram] + sched["writes"][sram]
        rows.append((sram, f"{sched['reads'][sram]} r, {sched['writes'][sram]} w", (reads + writes) / cycles,
                     per_strip / period, f"{reads / cycles:.4f} r, {writes / cycles:.4f} w"))
    butterflies = sum(found["butterfly"])
    rows.append(("butterfly", f"{sched['butterflies']}", butterflies / cycles, sched["butterflies"] / sched["units"] / period, ""))
    feeds, read_backs = found["magnitude"]
    rows.append(("magnitude", f"{sched['feeds']} + 6", (feeds + read_backs) / cycles,
                 (sched["feeds"] + 6) / period, ""))
    lines = [f"window {cycles} cycles, {strips} strips, shortest strip period {period:.0f} cycles",
             f"{'unit':10} {'a strip':>18} {'measured':>9} {'maximum':>9}  reads, writes"]
    for name, per_strip, measured, maximum, split in rows:
        lines.append(f"{name:10} {per_strip:>18} {measured:9.4f} {maximum:9.4f}  {split}")
    idle, mean, run, drain, following = found["sequencer"]
    input_idle, refine_idle, fit_idle, other_idle = found["idle"]
    lines.append(f"sequencer: run {run}, pass ends {drain + following}, mean {mean}, idle {idle} "
                 f"(input {input_idle}, refinement {refine_idle}, fit and report {fit_idle}, other {other_idle})")
    if energies:
        seconds = cycles * core_ns * 1e-9
        for kind in ("spec", "ref"):
            energy = energies[kind]
            total = sum(found["sram"][sram][3] * energy["read"] + found["sram"][sram][4] * energy["write"]
                        for sram in SRAMS if sram.startswith(kind))
            lines.append(f"{kind} accesses at {energy['read']} pJ a read and {energy['write']} pJ a write: "
                         f"{total * 1e-12 / seconds * 1e3:.2f} mW")
    return "\n".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description="SRAM, butterfly and magnitude duty of the power virus")
    parser.add_argument("log")
    parser.add_argument("--strips", type=int, default=3)
    parser.add_argument("--spec-lib")
    parser.add_argument("--ref-lib")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the bench run")
    args = parser.parse_args(argv)
    try:
        found = read_log(args.log)
        energies = None
        if args.spec_lib and args.ref_lib:
            energies = {"spec": access_energies(args.spec_lib), "ref": access_energies(args.ref_lib)}
        print(table(found, args.strips, energies, args.period_ns))
        failures = judge(found, args.strips, args.period_ns)
    except (DutyError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print("DUTY FAIL" if failures else "DUTY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
