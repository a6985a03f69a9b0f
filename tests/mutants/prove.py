#!/usr/bin/env python3
# Equivalence of mutated blocks with the RTL

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each case names a scope of the RTL, the mutant as the mutation run draws it, and a
# difference that the bench does see, on which the same proof must fail.
CASES = {
    "pointer_j1_in_h3": {
        "top": "pointer_path",
        "files": ["rtl/ptr_interp.sv", "tests/mutants/pointer_path.sv"],
        "resets": ["line_rst_n"],
        "mutant": ["invert_register", "u_ptr_interp.j1_in_h3"],
        "difference": ["invert_input", "u_ptr_interp.j1_in_h3", "$logic_and", "B"],
        "difference_parameters": {"LAST_ROW": 3, "LAST_COLUMN": 47},
    },
    "b2_count_increment": {
        "top": "line_counter",
        "files": ["rtl/line_counter.sv", "rtl/clock_gate.sv", "tests/mutants/clock_gate_cell.sv"],
        "parameters": {"WIDTH": 9},
        "multiclock": True,
        "resets": ["line_rst_n"],
        "mutant": ["select_constant", "increment", "rtl/line_counter.sv:32", "1"],
        "assume": ["!scan_en"],
        "difference_assume": [],
    },
    "store_read_address": {
        "top": "es_read",
        "files": ["rtl/es_read.sv", "rtl/sync_bit.sv"],
        "resets": ["sys_rst_n", "sys_pad_rst_n"],
        "mutant": ["select_constant", "read_issue", "rtl/es_read.sv:79", "1"],
        "when": {"es_rd_addr": "gold_es_rd_en"},
        "difference_when": {},
    },
    "descrambler_flush_reset": {
        "top": "flush_path",
        "files": ["rtl/es_read.sv", "rtl/sync_bit.sv", "rtl/pos_descramble.sv", "rtl/hdlc_delin.sv",
                  "tests/mutants/flush_path.sv"],
        "resets": ["sys_rst_n", "sys_pad_rst_n"],
        "mutant": ["drop_reset", "u_pos_descramble.out_flush"],
        "difference": ["hold_in_reset", "u_pos_descramble.out_flush"],
    },
    "payload_valid_reset": {
        "top": "payload_path",
        "files": ["rtl/ptr_interp.sv", "rtl/spe_extract.sv", "rtl/es_write.sv", "rtl/sync_bit.sv",
                  "tests/mutants/payload_path.sv"],
        "resets": ["line_rst_n", "line_pad_rst_n"],
        "mutant": ["drop_reset", "u_spe_extract.payload_valid"],
        "difference": ["hold_in_reset", "u_spe_extract.payload_valid"],
    },
    "bist_wait_reset": {
        "top": "mbist_sys",
        "files": ["rtl/mbist_sys.sv", "rtl/mbist_march.sv", "rtl/sync_bit.sv"],
        "resets": ["rst_n"],
        "mutant": ["drop_reset", "line_done_cleared"],
        "difference": ["invert_register", "start_last"],
    },
}


def stop(message):
    """End a proof that could not be set up, apart from a found difference."""
    print(f"prove: FAIL, {message}")
    sys.exit(2)


def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def wire_bits(module, name):
    if name not in module["netnames"]:
        stop(f"no wire {name} in the scope")
    return module["netnames"][name]["bits"]


def new_bits(design, count):
    design["next_bit"] += count
    return list(range(design["next_bit"] - count, design["next_bit"]))


def register_of(module, bits):
    found = [name for name, cell in module["cells"].items()
             if cell["type"] in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe")
             and cell["connections"]["Q"] == bits]
    if len(found) != 1:
        stop(f"{len(found)} registers drive the wire, expected 1")
    return module["cells"][found[0]]


def add_inverter(design, module, name, source, target):
    module["cells"][name] = {
        "hide_name": 1, "type": "$not", "attributes": {},
        "parameters": {"A_SIGNED": "0", "A_WIDTH": f"{len(source):032b}", "Y_WIDTH": f"{len(target):032b}"},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": source, "Y": target},
    }


def invert_register(design, module, wire):
    # Invert the register's output for every reader, its own hold path included
    bits = wire_bits(module, wire)
    register = register_of(module, bits)
    raw = new_bits(design, len(bits))
    register["connections"]["Q"] = raw
    module["netnames"][wire + ".raw"] = {"hide_name": 0, "bits": raw, "attributes": {}}
    add_inverter(design, module, "$mutant_not", raw, bits)


def invert_input(design, module, wire, cell_type, port):
    bits = wire_bits(module, wire)
    found = [cell for cell in module["cells"].values()
             if cell["type"] == cell_type and cell["connections"].get(port) == bits]
    if len(found) != 1:
        stop(f"{len(found)} {cell_type} cells read {wire} on {port}, expected 1")
    inverted = new_bits(design, len(bits))
    found[0]["connections"][port] = inverted
    add_inverter(design, module, "$mutant_not", bits, inverted)


def drop_reset(design, module, wire):
    # Keep the register's clocked update and remove its asynchronous reset
    register = register_of(module, wire_bits(module, wire))
    kind = register["type"]
    if kind == "$adff":
        ports, parameters = ["ARST"], ["ARST_POLARITY", "ARST_VALUE"]
    elif kind == "$aldff":
        ports, parameters = ["ALOAD", "AD"], ["ALOAD_POLARITY"]
    else:
        stop(f"the register of {wire} is a {kind}, which has no asynchronous reset")
    register["type"] = "$dff"
    for port in ports:
        del register["connections"][port]
        del register["port_directions"][port]
    for parameter in parameters:
        del register["parameters"][parameter]


def hold_in_reset(design, module, wire):
    # Let the register hold its value while in reset, instead of updating or resetting
    register = register_of(module, wire_bits(module, wire))
    if register["type"] != "$aldff":
        stop(f"the register of {wire} is a {register['type']}, expected an $aldff")
    load = register["connections"].pop("ALOAD")
    del register["connections"]["AD"]
    del register["port_directions"]["AD"]
    polarity = register["parameters"].pop("ALOAD_POLARITY")
    register["type"] = "$dffe"
    register["connections"]["EN"] = load
    register["port_directions"]["EN"] = "input"
    register["parameters"]["EN_POLARITY"] = "1" if int(polarity, 2) == 0 else "0"
    del register["port_directions"]["ALOAD"]


def select_constant(design, module, select, source, value):
    # Tie the select of the multiplexer from the given source line to a constant
    bits = wire_bits(module, select)
    found = [cell for cell in module["cells"].values()
             if cell["type"] == "$mux" and cell["connections"]["S"] == bits
             and source in cell["attributes"].get("src", "")]
    if len(found) != 1:
        stop(f"{len(found)} multiplexers select on {select} at {source}, expected 1")
    found[0]["connections"]["S"] = [value]


CHANGES = {
    "invert_register": invert_register,
    "invert_input": invert_input,
    "drop_reset": drop_reset,
    "select_constant": select_constant,
    "hold_in_reset": hold_in_reset,
}


def port_list(module):
    inputs = []
    outputs = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        (inputs if port["direction"] == "input" else outputs).append((name, width))
    return inputs, outputs


def write_miter(path, case, assumptions, conditions, inputs, outputs):
    # Compare every output of the scope, or only under the condition the case gives
    lines = [f"module miter ("]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] gold_{name};")
        lines.append(f"  wire [{width - 1}:0] gate_{name};")
    for copy in ("gold", "gate"):
        connections = [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}({copy}_{name})" for name, _ in outputs]
        lines.append(f"  {copy} u_{copy} ({', '.join(connections)});")
    for reset in case["resets"]:
        lines.append(f"  always @* if ($initstate) assume (!{reset});")
    for condition in assumptions:
        lines.append(f"  always @* assume ({condition});")
    for name, _ in outputs:
        condition = conditions.get(name, "1'b1")
        lines.append(f"  always @* if ({condition}) assert (gold_{name} == gate_{name});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant of the RTL equal to the RTL within a scope.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--difference", action="store_true",
                        help="prove the difference that the bench sees instead, which must fail")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    case = CASES[args.case]
    change = case["mutant"]
    assumptions = case.get("assume", [])
    conditions = case.get("when", {})
    if args.difference:
        change = case.get("difference", change)
        assumptions = case.get("difference_assume", assumptions)
        conditions = case.get("difference_when", conditions)
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    label = "difference" if args.difference else "mutant"
    print(f"prove: {args.case}, {label} {' '.join(change)}, assuming {' and '.join(assumptions) or 'nothing'}")

    # Elaborate the scope once, as the mutation run reads the RTL
    top = case["top"]
    files = " ".join(str(ROOT / name) for name in case["files"])
    parameters = dict(case.get("parameters", {}))
    if args.difference:
        parameters.update(case.get("difference_parameters", {}))
    overrides = "".join(f" -G {name}={value}" for name, value in parameters.items())
    script = f"read_slang --top {top}{overrides} -I{ROOT / 'rtl'} {files}; hierarchy -top {top}; proc; opt_clean; " \
             f"write_json {work / 'scope.json'}"
    if run(["yosys", "-q", "-p", script], work / "scope.log", work) != 0:
        print(f"prove: FAIL, the scope did not elaborate, see {work / 'scope.log'}")
        return 2

    # Make the mutated copy and put both under their own names
    design = json.loads((work / "scope.json").read_text())
    module = design["modules"][top]
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    design["next_bit"] = max(used) + 1
    gold = json.loads(json.dumps(module))
    gate = json.loads(json.dumps(module))
    CHANGES[change[0]](design, gate, *change[1:])
    merged = {"creator": design.get("creator", ""), "modules": {"gold": gold, "gate": gate}}
    (work / "pair.json").write_text(json.dumps(merged))
    inputs, outputs = port_list(module)
    write_miter(work / "miter.v", case, assumptions, conditions, inputs, outputs)

    # Build the model, with every register starting at zero as in the mutation run
    multiclock = "on" if case.get("multiclock") else "off"
    (work / "model.sby").write_text(
        "[options]\nmode bmc\ndepth 1\n"
        f"multiclock {multiclock}\n\n"
        "[engines]\nabc bmc3\n\n"
        "[script]\nread_json pair.json\nread_verilog -formal miter.v\nprep -top miter\nsetundef -zero -init\n\n"
        f"[files]\n{work / 'pair.json'}\n{work / 'miter.v'}\n")
    model = work / "model" / "model" / "design_aiger.aig"
    if run(["sby", "-f", "model.sby"], work / "model.log", work) != 0 or not model.exists():
        print(f"prove: FAIL, no model was built, see {work / 'model.log'}")
        return 2

    # Merge the registers that induction shows equal in both copies
    reduced = work / "reduced.aig"
    commands = f"read_aiger {model}; fold; orpos; strash; &get; &scorr; &put; print_stats; write_aiger {reduced}"
    if run(["yosys-abc", "-c", commands], work / "reduce.log", work) != 0 or not reduced.exists():
        print(f"prove: FAIL, the miter was not reduced, see {work / 'reduce.log'}")
        return 2
    stats = re.search(r"lat =\s*(\d+)\s+and =\s*(\d+)", (work / "reduce.log").read_text())
    if not stats:
        print(f"prove: FAIL, no size of the reduced miter in {work / 'reduce.log'}")
        return 2
    print(f"prove: {stats.group(1)} registers and {stats.group(2)} gates left after merging equal registers")

    # Solve what is left, by SAT once no register is left, else by property-directed reachability
    if int(stats.group(1)) == 0:
        commands = f"read_aiger {reduced}; sat -v"
    else:
        commands = f"read_aiger {reduced}; pdr -T {args.timeout}"
    try:
        with open(work / "proof.log", "w") as stream:
            subprocess.run(["yosys-abc", "-c", commands], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                           timeout=args.timeout + 60)
    except subprocess.TimeoutExpired:
        print(f"prove: FAIL, no answer within {args.timeout} s for {args.case} {label}")
        return 2
    text = (work / "proof.log").read_text()
    for line in text.splitlines():
        if "Property" in line or "asserted in frame" in line or "SATISFIABLE" in line:
            print("prove: " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
    if "Property proved" in text or "UNSATISFIABLE" in text:
        where = "".join(f", {name} where {condition}" for name, condition in conditions.items())
        print(f"prove: PASS, {args.case} {label} is equal to the RTL at every output of {top}{where}")
        return 0
    if "asserted in frame" in text or re.search(r"^SATISFIABLE", text, re.MULTILINE):
        print(f"prove: FAIL, {args.case} {label} differs from the RTL, see {work / 'proof.log'}")
        return 1
    print(f"prove: FAIL, no answer for {args.case} {label}, see {work / 'proof.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
