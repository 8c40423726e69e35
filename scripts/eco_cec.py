#!/usr/bin/env python3
"""Compares the two combinational networks that flow/eco_equiv.tcl writes.

Both networks must have exactly the same input and output names. They are
written again with their ports in name order, so that ABC's &cec can pair them
by position, and compared. An output that differs is listed, taken out of both
and the comparison repeated, so the report names every output that differs.
Anything but a proof or a counterexample fails the check.
"""

import re
import subprocess
import sys

LIMIT_SECONDS = 3600
MOST_DIFFERENCES = 200


def fail(message):
    print(f"eco equiv: FAIL: {message}")
    sys.exit(1)


def read_ports(text, kind):
    match = re.search(r"^\." + kind + r" ((?:[^\n]*\\\n)*[^\n]*)\n", text, flags=re.M)
    if not match:
        fail(f"no .{kind} line")
    return match.group(1).replace("\\\n", " ").split()


def write_sorted(text, inputs, outputs, path):
    text = re.sub(r"^\.inputs ((?:[^\n]*\\\n)*[^\n]*)\n", lambda _: ".inputs " + " ".join(inputs) + "\n",
                  text, count=1, flags=re.M)
    text = re.sub(r"^\.outputs ((?:[^\n]*\\\n)*[^\n]*)\n", lambda _: ".outputs " + " ".join(outputs) + "\n",
                  text, count=1, flags=re.M)
    open(path, "w").write(text)


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_cec.py GOLD_BLIF GATE_BLIF OUT_DIR")
    gold_path, gate_path, out = sys.argv[1:]
    texts = {"gold": open(gold_path).read(), "gate": open(gate_path).read()}
    if any(text.count("\n.model ") + text.startswith(".model ") != 1 for text in texts.values()):
        fail("each network must hold exactly one model")
    inputs = {side: sorted(read_ports(text, "inputs")) for side, text in texts.items()}
    outputs = {side: sorted(read_ports(text, "outputs")) for side, text in texts.items()}
    for kind, ports in (("inputs", inputs), ("outputs", outputs)):
        only_gold = sorted(set(ports["gold"]) - set(ports["gate"]))
        only_gate = sorted(set(ports["gate"]) - set(ports["gold"]))
        if only_gold or only_gate:
            fail(f"{kind} differ: RTL alone {only_gold[:10]}, netlist alone {only_gate[:10]}")
    compared = list(outputs["gold"])
    print(f"eco equiv: {len(inputs['gold'])} inputs, {len(compared)} outputs compared")

    differences = []
    while True:
        for side in ("gold", "gate"):
            write_sorted(texts[side], inputs[side], compared, f"{out}/{side}_sorted.blif")
        script = (f"read_blif {out}/gold_sorted.blif; strash; write_aiger {out}/gold.aig; "
                  f"read_blif {out}/gate_sorted.blif; strash; write_aiger {out}/gate.aig; "
                  f"&r {out}/gold.aig; &cec {out}/gate.aig")
        try:
            result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True,
                                    timeout=LIMIT_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"ABC ran past {LIMIT_SECONDS} s")
        log = result.stdout + result.stderr
        open(f"{out}/cec_{len(differences)}.log", "w").write(log)
        if result.returncode != 0:
            fail(f"ABC stopped with code {result.returncode}")
        verdicts = re.findall(r"^Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)[^\n]*", log, flags=re.M)
        if not verdicts:
            fail("ABC gave no verdict")
        if verdicts[-1] == "equivalent":
            break
        if verdicts[-1] != "NOT EQUIVALENT":
            fail("ABC left the networks undecided")
        match = re.search(r"zero-based number (\d+)", log)
        if not match:
            fail("ABC gave no failing output")
        differences.append(compared.pop(int(match.group(1))))
        if len(differences) >= MOST_DIFFERENCES or not compared:
            break

    if differences:
        print(f"eco equiv: FAIL: {len(differences)} outputs differ" +
              (", and more may" if len(differences) >= MOST_DIFFERENCES else ""))
        for name in differences:
            print(f"  {name}")
        sys.exit(1)
    print(f"eco equiv: PASS, all {len(compared)} outputs equal")


if __name__ == "__main__":
    main()
