import argparse
import json
import os
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--grade", required=True)
parser.add_argument("--constraints", default="constraints/roc_grade.sdc")
args = parser.parse_args()

# the period of the grade, from the constraint file that every mode's SDC reads
script = f"source {args.constraints}\nputs $core_period\n"
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                        env=dict(os.environ, ROC_GRADE=args.grade))
period = float(result.stdout.split()[-1])

with open(args.design) as source:
    design = json.load(source)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.design}: {len(clocks)} entries for clk")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"{args.output}: clk at {period} ns, grade {args.grade}")
