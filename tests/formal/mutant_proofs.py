#!/usr/bin/env python3
"""Equivalence of a control mutant with the design, at the pins of merced_hn."""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"

# Modules whose copies in the two designs are identical and are cut out. Their outputs become
# inputs shared by both copies and their inputs become outputs that must match, so an
# equivalence found with them cut out holds for any behaviour of theirs, the real one included.
CUT = ["hn_axi_bridge", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "sg13g2_slgcp_1"]

# Port lists of the two SRAM macros and of the clock-gate cell, for the cut. The gate cell is
# left only inside the bridge, because the model turns every gate of the core into an enable.
MACRO_STUB = """module RM_IHPSG13_1P_{rows}x{bits}_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [{address}:0] A_ADDR, input [{top}:0] A_DIN,
  input A_DLY, output [{top}:0] A_DOUT, input [{top}:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [{address}:0] A_BIST_ADDR,
  input [{top}:0] A_BIST_DIN, input [{top}:0] A_BIST_BM);
endmodule
"""

# Units cut out as well in the reduced model of a proof that names it. The units that are kept
# are the tracker, the snoop unit, the data buffer, the memory issue and the read-out, which
# between them make and use every input and output of an entry, and the top level's own
# registers. The data buffer must stay, because the read-out takes the entry's forwarded beat
# from it both one-hot and as an index, and free inputs in their place would disagree.
REDUCED_CUT = ["hn_port", "hn_req_arb", "hn_config", "hn_retry", "hn_ctx"]

# Each mutant is drawn in one tracker entry. The gate copy of the tracker passes the entry's
# index to its entries, and only that entry takes the change. "check" is no mutant of the
# draw but a change that the pins show within a few cycles, and its proof must fail. In the
# reduced model every other entry is cut out too, and "check-reduced" is its own change of
# that kind, in the same entry and register as mutant 108. The miter of 108 on that model
# stays undecided and runs only when named, because 108 is decided by the shadow proof below.
MUTANTS = {
    "check": {
        "entry": 0,
        "change": "entry 0 asks for a response in every cycle, which the proof must find",
        "expect": "FAIL",
        "engine": "abc pdr",
        "old": "  assign response_pending = response_due && !fresh;\n",
        "new": "  assign response_pending = (response_due && !fresh) || MUTATED;\n",
    },
    "101": {
        "entry": 13,
        "change": "u_entry.valid stuck at 1 as the condition of 'end else if (valid)' in the logic of "
                  "next_beat_error (hn_tracker_entry.sv line 374)",
        "expect": "PASS",
        "old": "    // The flags that start, held and snoop_sent write are taken as if none came",
        "insert": "    if (MUTATED && !retire && !valid && read_beat) begin\n"
                  "      next_beat_error = (beat_error & ~read_beat_id) | (read_beat_id & {4{read_error}});\n"
                  "    end\n\n",
    },
    "check-reduced": {
        "entry": 19,
        "change": "entry 19 sets bit 0 of send_error when its memory read is issued, so its CompData "
                  "carries resp_err 1, which the proof must find",
        "expect": "FAIL",
        "reduced": True,
        "old": "      if (read_beat) begin\n",
        "insert": "      if (MUTATED && read_issued) begin\n"
                  "        next_send_error[0] = 1'b1;\n"
                  "      end\n\n",
    },
    "108-miter": {
        "entry": 19,
        "change": "bit 0 of next_send_error stuck at 1 after 'if (read_shared || read_unique)' in the "
                  "timeout and refusal branch (hn_tracker_entry.sv line 493)",
        "expect": "PASS",
        "reduced": True,
        "old": "      // Memory read\n",
        "insert": "      if (MUTATED && (fire || refuse)) begin\n"
                  "        next_send_error[0] = 1'b1;\n"
                  "      end\n\n",
    },
    "105": {
        "entry": 5,
        "change": "data_wait stuck at 0 as the held value of 'next_data_wait = 1'b1' after "
                  "response_sent (hn_tracker_entry.sv line 553)",
        "expect": "FAIL",
        "old": "        if (timed_out && write_unique) begin\n",
        "insert": "        if (MUTATED && !((response_opcode == RSP_DBID_RESP) || (response_opcode == RSP_COMP_DBID_RESP))) begin\n"
                  "          next_data_wait = 1'b0;\n"
                  "        end\n",
    },
}

# Mutant 108 is proved on one copy of the reduced model, in which the kept entry has a second,
# mutated copy beside it on the same inputs (the shadow, see shadow_block). The proof assumes
# invariants of the design, each proved first on the same model with every cut input free, so
# each holds in the real design too. A proof assumes only lemmas listed above it, which are run
# before it, and it counts only when all of them pass. {E} is the kept entry, {R} the read-out.
NO_READ = "{E}.kind.read_no_snoop || {E}.kind.read_shared || {E}.kind.read_unique"

LEMMAS = {
    "lemma-class": {
        "change": "the entry holds at most one request class",
        "assert": ["({E}.kind[8:1] & ({E}.kind[8:1] - 8'd1)) == 8'd0"],
    },
    "lemma-allocation": {
        "change": "an allocation takes the entry only while it is free or retires",
        "assert": ["!({E}.allocate && !{E}.retire) || !{E}.valid"],
    },
    "lemma-idle": {
        "change": "a free entry has no progress flag, beat count or timeout set",
        "assert": ["{E}.valid || (!{E}.collecting && !{E}.sending && !{E}.read_request && !{E}.finished "
                   "&& ({E}.sent == 3'd0) && ({E}.out_valid == 4'd0) && !{E}.timed_out)"],
    },
    "lemma-reads": {
        "change": "only a read asks for memory data, and only a read sends data",
        "assert": ["!{E}.read_request || " + NO_READ,
                   "!{E}.valid || " + NO_READ + " || !{E}.sending"],
    },
    "lemma-done": {
        "change": "a done entry is valid and has no busy flag",
        "assert": ["!{E}.done || ({E}.valid && !{E}.busy)"],
    },
    "lemma-pick": {
        "change": "the read-out's pick holds the entry only while it is ready to send",
        "assume": ["lemma-class", "lemma-allocation", "lemma-idle", "lemma-reads", "lemma-done"],
        "assert": ["!{R}.general_pick[{entry}] || {E}.data_ready"],
    },
    # Deliberately false, because a read that times out sends its zero beats through the pick
    "lemma-false": {
        "change": "the pick never holds a timed-out entry (false, must fail)",
        "expect": "FAIL",
        "assume": ["lemma-class", "lemma-allocation", "lemma-idle", "lemma-reads", "lemma-done"],
        "assert": ["!{R}.general_pick[{entry}] || !({E}.valid && {E}.timed_out)"],
    },
}

for name, lemma in LEMMAS.items():
    MUTANTS[name] = {"entry": 19, "form": "lemma", "reduced": True, "engine": "abc pdr", "expect": "PASS", **lemma}

SHADOW_ASSUME = ["lemma-class", "lemma-allocation", "lemma-idle", "lemma-reads", "lemma-done", "lemma-pick"]

MUTANTS["check-shadow"] = {
    "entry": 19,
    "form": "shadow",
    "reduced": True,
    "change": "entry 19 sets bit 0 of send_error when its memory read is issued, so its CompData "
              "carries resp_err 1, which the proof must find",
    "expect": "FAIL",
    "assume": SHADOW_ASSUME,
    "old": MUTANTS["check-reduced"]["old"],
    "insert": MUTANTS["check-reduced"]["insert"],
}

MUTANTS["108"] = {
    "entry": 19,
    "form": "shadow",
    "reduced": True,
    "change": MUTANTS["108-miter"]["change"],
    "expect": "PASS",
    "assume": SHADOW_ASSUME,
    "old": MUTANTS["108-miter"]["old"],
    "insert": MUTANTS["108-miter"]["insert"],
}


def rtl_files():
    return [line.strip() for line in (RTL / "files.txt").read_text().splitlines() if line.strip()]


GATE = re.compile(r"hn_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\)\s*,\s*\.enable\s*\((.*?)\)\s*,"
                  r"\s*\.scan_en\s*\((\w+)\)\s*,\s*\.gclk\s*\((\w+)\)\s*\);", re.S)


def gates_to_enables(text):
    """Registers behind a clock gate become registers on the clock with the gate's enable.

    The gate passes an edge exactly when its enable or scan_en is high before that edge, which
    is what a load enable does, so both copies keep their cycle behaviour and the model needs
    neither latches nor a second clock. The reset branch of each such register is followed by
    a branch that holds the register while the enable is low.
    """
    for match in list(GATE.finditer(text)):
        clock, enable, scan, gated = match.groups()
        text = text.replace(match.group(0), f"logic {gated}_enable;\n  assign {gated}_enable = ({enable}) || {scan};", 1)
        header = f"always_ff @(posedge {gated} or negedge"
        count = text.count(header)
        if count == 0:
            sys.exit(f"no register found behind the clock gate of {gated}")
        position = 0
        for _ in range(count):
            position = text.index(header, position)
            text = text[:position] + f"always_ff @(posedge {clock} or negedge" + text[position + len(header):]
            branch = text.index("end else", position)
            text = text[:branch] + f"end else if (!{gated}_enable) begin\n    end else" + text[branch + len("end else"):]
            position = branch
        if f"posedge {gated}" in text:
            sys.exit(f"a register behind {gated} has a form that the model does not take")
    return text


def write_copy(folder, mutant, mutated):
    folder.mkdir(parents=True, exist_ok=True)
    for name in rtl_files():
        text = (ROOT / name).read_text()
        if pathlib.Path(name).stem not in ("hn_async_fifo", "hn_axi_core", "hn_axi_mem"):
            text = gates_to_enables(text)
        (folder / pathlib.Path(name).name).write_text(text)
    stubs = MACRO_STUB.format(rows=256, bits=48, address=7, top=47) + MACRO_STUB.format(rows=64, bits=64, address=5, top=63)
    stubs += "module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\nendmodule\n"
    spec = MUTANTS[mutant]
    entry = folder / "hn_tracker_entry.sv"
    text = entry.read_text()

    # The cut entries keep the entry's port list and lose its body
    if spec.get("reduced"):
        header = text[text.index("module hn_tracker_entry"):text.index("\n);\n") + 4]
        stubs += header.replace("module hn_tracker_entry", "module hn_tracker_entry_cut", 1) + "endmodule\n"
    (folder / "macros.sv").write_text(stubs)

    text = text.replace("  parameter int TRACKER_DEPTH = 32\n) (",
                        "  parameter int TRACKER_DEPTH = 32,\n  parameter bit MUTATED = 1'b0\n) (", 1)
    if "old" in spec:
        if text.count(spec["old"]) != 1:
            sys.exit(f"mutant {mutant}: the place of the change was not found once in hn_tracker_entry.sv")
        text = text.replace(spec["old"], spec.get("new", spec.get("insert", "") + spec["old"]))
    entry.write_text(text)

    tracker = folder / "hn_tracker.sv"
    text = tracker.read_text()
    old = "hn_tracker_entry #(.TRACKER_DEPTH(DEPTH)) u_entry ("
    if text.count(old) != 1:
        sys.exit("the tracker's entry instance was not found")
    flag = f"e == {spec['entry']}" if mutated else "1'b0"
    if not spec.get("reduced"):
        text = text.replace(old, f"hn_tracker_entry #(.TRACKER_DEPTH(DEPTH), .MUTATED({flag})) u_entry (")
    else:
        start = text.index(old)
        end = text.index("\n    );\n", start) + len("\n    );\n")
        instance = text[start:end]
        kept = instance.replace(old, f"hn_tracker_entry #(.TRACKER_DEPTH(DEPTH), .MUTATED({flag})) u_entry (")
        if spec.get("form") == "shadow":
            kept += shadow_block(instance, entry_ports(entry.read_text()))
        cut = instance.replace(old, "hn_tracker_entry_cut #(.TRACKER_DEPTH(DEPTH)) u_entry (")
        text = (text[:start] + f"if (e == {spec['entry']}) begin : g_kept\n    " + kept
                + "    end else begin : g_cut\n    " + cut + "    end\n" + text[end:])
    tracker.write_text(text)

    # Proof obligations at the top level, which reaches the kept entry and the read-out by name
    if spec.get("form") in ("lemma", "shadow"):
        top = folder / "merced_hn.sv"
        text = top.read_text()
        if not text.rstrip().endswith("endmodule"):
            sys.exit("the end of merced_hn was not found")
        text = text.rstrip()[:-len("endmodule")] + checks(spec) + "endmodule\n"
        top.write_text(text)


def checks(spec):
    names = {"entry": spec["entry"], "R": "u_rsp", "K": f"u_tracker.g_entry[{spec['entry']}].g_kept",
             "E": f"u_tracker.g_entry[{spec['entry']}].g_kept.u_entry"}
    asserts = [SHADOW_PROPERTY] if spec["form"] == "shadow" else spec["assert"]
    lines = ["\n  // Proof obligations\n  always_comb begin\n"]
    for lemma in spec.get("assume", []):
        lines += [f"    assume ({condition.format(**names)});\n" for condition in MUTANTS[lemma]["assert"]]
    lines += [f"    assert ({condition.format(**names)});\n" for condition in asserts]
    return "".join(lines) + "  end\n\n"


PORT = re.compile(r"^\s*(input|output)\s+(.+?)\s+(\w+),?\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\),?\s*$")


def entry_ports(text):
    header = text[text.index("module hn_tracker_entry"):text.index("\n);\n")]
    ports = {}
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            ports[match.group(3)] = (match.group(1), match.group(2))
    return ports


def shadow_block(instance, ports):
    """A second, mutated copy of the kept entry on the same inputs, and the comparison of the two.

    Every output of the copy but data_error must equal the entry's own in every cycle, and
    data_error must equal it whenever the read-out's pick holds the entry, which is the only
    place where the rest of the design reads it.
    """
    connections = {}
    for line in instance.splitlines()[1:]:
        match = CONNECTION.match(line)
        if match:
            connections[match.group(1)] = match.group(2).strip()
    if set(connections) != set(ports):
        sys.exit("the entry instance does not connect every port of hn_tracker_entry once")
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    lines = [f"    {ports[name][1]} shadow_{name};\n" for name in outputs]
    lines.append("\n    hn_tracker_entry #(.TRACKER_DEPTH(DEPTH), .MUTATED(1'b1)) u_shadow (\n")
    binds = [f"      .{name} ({'shadow_' + name if name in outputs else connections[name]})" for name in ports]
    lines.append(",\n".join(binds) + "\n    );\n\n")
    others = [f"(shadow_{name} == {connections[name]})" for name in outputs if name != "data_error"]
    lines.append("    logic shadow_other_equal;\n    logic shadow_error_equal;\n\n")
    lines.append("    assign shadow_other_equal = " + "\n                             && ".join(others) + ";\n")
    lines.append(f"    assign shadow_error_equal = (shadow_data_error == {connections['data_error']});\n")
    return "".join(lines)


# The read-out reads data_error of an entry only through its pick, in general_error
SHADOW_PROPERTY = "{K}.shadow_other_equal && (!{R}.general_pick[{entry}] || {K}.shadow_error_equal)"


# Array reads beyond the last entry are undefined in the RTL. They are read as zero in both
# copies alike, as synthesis does, because two undefined values would part the copies.
# expose with no selection also makes 167 inner signals of every tracker entry into outputs.
# That proves more than the pins need, and PDR finds it sooner, but a change which stays
# inside its entry then fails. The reduced model therefore exposes the cut cells alone.
# The RTL's own assertions are removed, and the checks that a proof adds to merced_hn stay.
def read_script(folder, name, cut_modules, inner):
    files = " ".join(str(folder / pathlib.Path(f).name) for f in rtl_files())
    cut = " ".join(f"--blackboxed-module {module}" for module in cut_modules)
    cells = "" if inner else " ".join(f"t:{module}" for module in cut_modules)
    return f"""read_slang --top merced_hn {cut} {folder / "macros.sv"} {files}
hierarchy -top merced_hn
proc
chformal -remove c:* a:src=*/merced_hn.sv:* %d
flatten
setundef -zero
expose -evert{" " + cells if cells else ""}
opt_clean
rename merced_hn {name}
"""


def prepare_single(work, mutant):
    work = work.resolve()
    write_copy(work / "model", mutant, False)
    cut_modules = CUT + REDUCED_CUT + ["hn_tracker_entry_cut"]
    script = read_script(work / "model", "merced_hn", cut_modules, False)
    script += """cd merced_hn
delete -port w:scan_en w:test_mode
connect -set scan_en 1'b0
connect -set test_mode 1'b0
cd
memory_map
opt -fast
zinit -all
"""
    # The shadow proof compares data_error only under the pick. The model must therefore show
    # that the kept entry's data_error has two readers, an AND with a bit of the read-out's
    # pick and the shadow's comparison, and no other.
    if MUTANTS[mutant]["form"] == "shadow":
        entry = f"u_tracker.g_entry[{MUTANTS[mutant]['entry']}].g_kept"
        readers = f"w:{entry}.u_entry.data_error %co1 c:* %i"
        script += f"""select -assert-count 2 {readers}
select -assert-none {readers} w:u_rsp.general_pick %co1 t:$and %i %d w:{entry}.shadow_error_equal %ci1 c:* %i %d
"""
    script += """stat
write_rtlil model.il
"""
    (work / "model.ys").write_text(script)
    log = work / "model.log"
    with log.open("w") as out:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", "model.ys"], cwd=work, stdout=out,
                                stderr=subprocess.STDOUT)
    return result.returncode == 0


def prepare(work, mutant):
    work = work.resolve()
    write_copy(work / "gold", mutant, False)
    write_copy(work / "gate", mutant, True)
    reduced = MUTANTS[mutant].get("reduced", False)
    cut_modules = CUT + (REDUCED_CUT + ["hn_tracker_entry_cut"] if reduced else [])
    script = read_script(work / "gold", "gold", cut_modules, not reduced) + "design -stash gold\n"
    script += read_script(work / "gate", "gate", cut_modules, not reduced) + "design -stash gate\n"
    script += """design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
"""
    # The reduced model holds scan_en and test_mode low, as in functional mode. With scan_en
    # free, every gated register of an entry can load at any edge, which changes what a
    # timed-out entry holds. The whole design leaves them free, which proves more.
    if reduced:
        script += """cd miter
delete -port w:in_scan_en w:in_test_mode
connect -set in_scan_en 1'b0
connect -set in_test_mode 1'b0
cd
"""
    script += """memory_map
opt -fast
zinit -all
stat
write_rtlil miter.il
"""
    (work / "miter.ys").write_text(script)
    log = work / "miter.log"
    with log.open("w") as out:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", "miter.ys"], cwd=work, stdout=out,
                                stderr=subprocess.STDOUT)
    return result.returncode == 0


def prove(work, engine, seconds, model="miter", depth=0):
    mode = f"mode bmc\ndepth {depth}" if depth else "mode prove"
    (work / "proof.sby").write_text(f"""[options]
{mode}
timeout {seconds}
aigsmt z3

[engines]
{engine}

[script]
read_rtlil {model}.il
prep -top {"merced_hn" if model == "model" else model}

[files]
{model}.il
""")
    start = time.time()
    # The prover runs in a session of its own, so that a stop also ends the ABC process under it
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=seconds + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
    (work / "sby.out").write_text(output)
    verdict = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    verdict = verdict[-1] if verdict else "ERROR"
    if verdict in ("TIMEOUT", "UNKNOWN"):
        verdict = "UNDECIDED"
    return verdict, time.time() - start


def with_lemmas(names):
    """The proofs named, each after the lemmas that it assumes."""
    order = []
    for name in names:
        for lemma in MUTANTS[name].get("assume", []) + [name]:
            if lemma not in order:
                order.append(lemma)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # Mutant 105 is not equivalent for every input: a BRESP whose ID no write holds, which AXI4
    # forbids, reaches an entry that waits for write data. The errors run of the bench sends
    # such a BRESP, and PDR did not decide it within the time of the others, so it runs only
    # when named.
    parser.add_argument("mutants", nargs="*", metavar="NAME", help=", ".join(MUTANTS))
    parser.add_argument("--out", default=str(ROOT / "build/formal"))
    # Signal correspondence merges the registers that the two copies share before PDR starts,
    # which takes 29,000 registers down to 11,000. It keeps a pass a pass, but a counterexample
    # found after it is taken again without it. Its conflict limit is raised from 100, at which
    # it gave up on most pairs and merged only 5%.
    parser.add_argument("--engine", default="abc &get -n; &scorr -C 20000; &put; pdr")
    parser.add_argument("--seconds", type=int, default=2400)
    # A bounded check looks for a counterexample up to the depth and proves nothing beyond it
    parser.add_argument("--depth", type=int, default=0, help="bounded check with abc bmc3 to this depth")
    args = parser.parse_args()
    unknown = [name for name in args.mutants if name not in MUTANTS]
    if unknown:
        parser.error(f"no proof named {', '.join(unknown)}")
    names = args.mutants or ["check", "101", "lemma-pick", "lemma-false", "check-shadow", "108"]
    failed = False
    verdicts = {}
    for mutant in with_lemmas(names):
        spec = MUTANTS[mutant]
        kind = "lemma" if spec.get("form") == "lemma" else "mutant"
        unproved = [lemma for lemma in spec.get("assume", []) if verdicts.get(lemma) != "PASS"]
        if unproved:
            print(f"{kind} {mutant}: not run, because its assumptions {', '.join(unproved)} are not proved")
            verdicts[mutant] = "ERROR"
            failed = True
            continue
        work = pathlib.Path(args.out) / f"{kind}_{mutant}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        single = spec.get("form") in ("lemma", "shadow")
        if not (prepare_single(work, mutant) if single else prepare(work, mutant)):
            print(f"{kind} {mutant}: ERROR building the model, see {work / ('model.log' if single else 'miter.log')}")
            verdicts[mutant] = "ERROR"
            failed = True
            continue
        engine = "abc bmc3" if args.depth else spec.get("engine", args.engine)
        verdict, seconds = prove(work, engine, args.seconds, "model" if single else "miter", args.depth)
        verdicts[mutant] = verdict
        assumed = f", assuming {', '.join(spec['assume'])}" if spec.get("assume") else ""
        bound = f" to depth {args.depth}" if args.depth else ""
        print(f"{kind} {mutant}, entry {spec['entry']}, {spec['change']}: {verdict}{bound} with {engine} in {seconds:.0f} s"
              f"{assumed}{'' if verdict == spec['expect'] else ', expected ' + spec['expect']}")
        if verdict != spec["expect"]:
            failed = True
    if args.depth:
        print(f"bounded to depth {args.depth}: no mutant is decided by this run")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
