#!/usr/bin/env python3
# Self-test schedule for the IR check

import argparse
import json
import os

import selftest_model as s

BAND_WORKLOAD_MW = 1.5
DELAY_WORKLOAD_MW = 2.5


def main():
    parser = argparse.ArgumentParser(description="Write each step's macro power for the self-test's IR check")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "derivative", "sfc_mbist", "schedule.json"))
    arguments = parser.parse_args()

    # List the workload's macro power and each step's
    workload = {s.instance(memory): BAND_WORKLOAD_MW if s.is_band(memory) else DELAY_WORKLOAD_MW
                for memory in range(s.BAND_MEMORIES + s.DELAY_MEMORIES)}
    steps = []
    for step in range(len(s.STEPS)):
        power = s.macro_power(step)
        steps.append({"step": step + 1, "memories": list(s.STEPS[step]), "cycles": s.step_cycles(step),
                      "total_mw": round(sum(power.values()), 3),
                      "macro_mw": {name: round(value, 3) for name, value in power.items()}})
    schedule = {"design": "sfc", "derivative": "sfc_mbist", "clock_ns": 1.0 / s.CLOCK_GHZ,
                "limit_mw": s.POWER_LIMIT_MW, "run_cycles": s.run_length(),
                "generated_by": "model/gen_schedule.py", "workload_mw": workload, "steps": steps}
    with open(arguments.out, "w") as out:
        json.dump(schedule, out, indent=2)
        out.write("\n")
    print(f"gen_schedule: {len(steps)} steps of {s.run_length()} cycles in all, written to {arguments.out}")


if __name__ == "__main__":
    main()
