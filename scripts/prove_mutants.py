#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tb" / "formal"
BUILD = ROOT / "build" / "formal"

ENGINE = "rtl/rtf_merge_engine.sv"
STREAM = "rtl/rtf_merge_stream.sv"

RENAME_ENGINE = ("module rtf_merge_engine (", "module rtf_merge_engine_mutant (")
RENAME_STREAM = ("module rtf_merge_stream #(", "module rtf_merge_stream_mutant #(")
STREAM_B = (
    "  rtf_merge_stream #(\n    .SIDE (1'b1)\n  ) u_stream_b (",
    "  rtf_merge_stream_mutant #(\n    .SIDE (1'b1)\n  ) u_stream_b (",
)

# Each mutation as text edits of the RTL, written to copies with the module renamed.
# The edits give the mutated logic of the sign-off draw, not its netlist form.
PROOFS = {
    "total_reload": {
        "mutant": "partition 109: the PHASE_IDLE match stuck at 1 in the logic of u_merge_engine.total",
        "edits": {
            ENGINE: [
                RENAME_ENGINE,
                ("            total <= {load_runs, 2'b00};\n", ""),
                (
                    "      done <= 1'b0;\n      case (phase)\n",
                    "      done <= 1'b0;\n      if (load_done) begin\n        total <= {load_runs, 2'b00};\n"
                    "      end\n      case (phase)\n",
                ),
            ],
        },
    },
    "queue_reset": {
        "mutant": "top 4: '!reset_n' stuck at 0 in the logic of u_stream_b.queue_count",
        "edits": {
            ENGINE: [RENAME_ENGINE, STREAM_B],
            STREAM: [
                RENAME_STREAM,
                (
                    "    if (!reset_n || restart) begin\n      queue_count <= '0;",
                    "    if (restart) begin\n      queue_count <= '0;",
                ),
            ],
        },
    },
}

# Tasks of each proof and the verdict that each must give
# The free task drops the rules that the proof rests on, so a counterexample shows that the miter sees the mutation.
TASKS = (
    ("prove", "k-induction under the port rules"),
    ("reach", "cover of a merge with both streams queued"),
    ("free", "bounded check without the rules, must find a counterexample"),
)

# Survivors with a miter but no proof yet: only their covers run, and they stay open
OPEN = {
    "last_shift": {
        "mutant": "top 90: stream b queue_last[2] keeps its value on a pop",
        "edits": {
            ENGINE: [RENAME_ENGINE, STREAM_B],
            STREAM: [
                RENAME_STREAM,
                (
                    "        queue_key[i] <= shifted_key[i];\n        queue_last[i] <= shifted_last[i];\n",
                    "        queue_key[i] <= shifted_key[i];\n        if (i != 2) begin\n"
                    "          queue_last[i] <= shifted_last[i];\n        end\n",
                ),
            ],
        },
        "tasks": (("event", "cover of a pop from a full stream b with differing last flags"),),
    },
}


def mutate(name, spec):
    """Write the mutated copies of one proof and return their folder."""
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    for source, edits in spec["edits"].items():
        text = (ROOT / source).read_text()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                raise SystemExit(f"{name}: {source}: expected one match of {old.strip()!r}, found {count}")
            text = text.replace(old, new)
        target = folder / (Path(source).stem + "_mutant.sv")
        target.write_text(text)
        print(f"{name}: wrote {target.relative_to(ROOT)}", flush=True)
    return folder


def run_task(name, task, folder):
    """Run one sby task and return its closing line and its return code."""
    workdir = folder / task
    if workdir.exists():
        shutil.rmtree(workdir)
    command = ["sby", "-f", "-d", str(workdir), str(FORMAL / f"{name}.sby"), task]
    result = subprocess.run(command, cwd=FORMAL, capture_output=True, text=True)
    (folder / f"{task}.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if " DONE " in line or "summary:" in line]
    done = next((line for line in reversed(lines) if " DONE " in line), "no verdict")
    return done.split("] ", 1)[-1], result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants unobservable under the port rules")
    parser.add_argument("proofs", nargs="*", default=list(PROOFS), help="proofs to run (default: all that have a proof)")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("PROOF FAIL: sby not found")
        return 1

    failed = []
    still_open = []
    for name in args.proofs:
        spec = PROOFS.get(name) or OPEN.get(name)
        if spec is None:
            print(f"PROOF FAIL: unknown proof {name}")
            return 1
        print(f"== {name}: {spec['mutant']}", flush=True)
        folder = mutate(name, spec)
        if name in OPEN:
            still_open.append(name)
        for task, meaning in spec.get("tasks", TASKS):
            done, code, lines = run_task(name, task, folder)
            verdict = "pass" if code == 0 else "FAIL"
            print(f"{name} {task} ({meaning}): {verdict}, {done}", flush=True)
            if code != 0:
                failed.append(f"{name} {task}")
                for line in lines[-8:]:
                    print(f"    {line}")

    if failed:
        print("PROOF FAIL: " + ", ".join(failed))
        return 1
    if still_open:
        print("PROOF OPEN: no proof for " + ", ".join(still_open))
        return 1
    print("PROOF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
