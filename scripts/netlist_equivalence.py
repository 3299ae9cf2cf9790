import argparse
import collections
import pathlib
import re
import subprocess
import sys

PROVED = ("Every register, clock gate, macro and hardened block is a cut point matched by instance name: its outputs are "
          "free inputs and its inputs are compared. Each compared input and each output port is proved to be the same "
          "function of the ports and the cut points in both netlists, so from the same register state both netlists "
          "step alike. Cut instances must be the same in both, and fillers and taps are left out.")

parser = argparse.ArgumentParser(description="Combinational equivalence of two gate netlists of one level. " + PROVED)
parser.add_argument("gold", help="the reference netlist, such as A0's final.v")
parser.add_argument("gate", help="the netlist to prove, such as B0's final.v")
parser.add_argument("--top", required=True)
parser.add_argument("--lib", nargs="+", default=[], help="Liberty of the logic cells, read with their functions")
parser.add_argument("--cut-lib", nargs="+", default=[], help="Liberty of registers, clock gates, macros and blocks")
parser.add_argument("--out", required=True, help="folder for the script, logs and result")
args = parser.parse_args()

for path in [args.gold, args.gate, *args.lib, *args.cut_lib]:
    if not pathlib.Path(path).is_file():
        sys.exit(f"no file {path}")
if not args.lib or not args.cut_lib:
    sys.exit("both --lib and --cut-lib are needed")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
physical = " ".join(f"{side}/t:{pattern}" for side in ("gold", "gate") for pattern in ("TAPCELL*", "FILLER*", "DECAP*"))

# each netlist flattened into its cells' functions, with the state elements cut out by name
script = [
    "read_liberty -lib " + " ".join(args.cut_lib),
    *[f"read_liberty {lib}" for lib in args.lib],
    f"read_verilog {args.gold}",
    f"rename {args.top} gold",
    f"read_verilog {args.gate}",
    f"rename {args.top} gate",
    f"delete {physical}",
    "hierarchy -check",
    "flatten -noscopeinfo gold gate",
    "expose -evert -sep . gold/t:* gold/t:$* %d",
    "expose -evert -sep . gate/t:* gate/t:$* %d",
    "setundef -undriven -zero gold gate",
    "design -save cut",
]
for side in ("gold", "gate"):
    script += ["design -load cut", f"hierarchy -top {side}", "techmap", "aigmap", "opt_clean",
               f"write_aiger -zinit -map {out}/{side}.map {out}/{side}.aig"]
(out / "equivalence.ys").write_text("\n".join(script) + "\n")
yosys = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "equivalence.ys")],
                       stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
if yosys.returncode != 0:
    sys.exit(f"yosys failed ({yosys.returncode}), see {out}/yosys.log: {yosys.stderr.strip()[-400:]}")

cuts = {side: collections.Counter() for side in ("gold", "gate")}
for side, cell in re.findall(r"^Removing cell: (gold|gate)/.* \((\S+)\)$", (out / "yosys.log").read_text(), re.M):
    cuts[side][re.sub(r"x\w*_ASAP7_75t_\w+$", "", cell)] += 1
if not cuts["gold"] or cuts["gold"] != cuts["gate"]:
    sys.exit(f"the cut points differ: gold {dict(cuts['gold'])}, gate {dict(cuts['gate'])}")

# both sides must cut the same instances and have the same ports, in the same order
maps = {side: re.findall(r"^(input|output) (\d+) (\d+) (\S+)$", (out / f"{side}.map").read_text(), re.M) for side in ("gold", "gate")}
if maps["gold"] != maps["gate"]:
    only = sorted(set(maps["gold"]) ^ set(maps["gate"]))
    sys.exit(f"the netlists' cut points or ports differ, first at {' '.join(only[0]) if only else 'their order'}")

abc = subprocess.run(["yosys-abc", "-c", f"cec {out}/gold.aig {out}/gate.aig"], capture_output=True, text=True)
(out / "abc.log").write_text(abc.stdout + abc.stderr)
summary = [f"gold {args.gold}", f"gate {args.gate}",
           "cut_points " + " ".join(f"{kind}:{count}" for kind, count in sorted(cuts["gold"].items())),
           f"compared_outputs {sum(kind == 'output' for kind, *_ in maps['gold'])}"]
outputs = {int(index): f"{name}[{bit}]" for kind, index, bit, name in maps["gold"] if kind == "output"}
if abc.returncode == 0 and re.search(r"^Networks are equivalent", abc.stdout, re.M):
    summary.append("result EQUIVALENT")
elif failed := re.search(r"^Output po(\d+):", abc.stdout, re.M):
    summary.append(f"result NOT EQUIVALENT, first at {outputs.get(int(failed[1]), 'output ' + failed[1])}")
else:
    summary.append("result UNDECIDED, see abc.log")
summary.append(f"proved {PROVED}")
(out / "result.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(0 if "result EQUIVALENT" in summary else 1)
