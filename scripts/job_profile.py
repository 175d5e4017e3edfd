#!/usr/bin/env python3
"""Sums the JOB and DROP lines that the job probe prints in a bench log.

Usage: job_profile.py LOG

Prints the jobs by kind (balance or deleted share, deep insert, reclaim) and by size, with
their core cycles, and exits 1 when the log holds no JOB line or a line it cannot read, or when
the JOB lines do not number the jobs that the bench counted in jobs_done.
"""
import re
import sys

KINDS = {0: "balance or deleted share", 1: "deep insert", 2: "reclaim"}
FIELDS = ("kind", "points", "deleted", "flatten", "build", "swap", "release")


def main(path):
    jobs = []
    drops = 0
    counted = None
    with open(path) as log:
        for line in log:
            bench = re.search(r"^note drift: .* (\d+) jobs \(core cycle", line)
            if bench:
                counted = int(bench.group(1))
            if line.startswith("DROP "):
                drops += 1
                continue
            if not line.startswith("JOB "):
                continue
            values = dict(re.findall(r"(\w+)=(-?\d+)", line))
            if any(field not in values for field in FIELDS):
                print(f"job_profile: cannot read: {line.strip()}")
                return 1
            jobs.append({field: int(values[field]) for field in FIELDS})
    if not jobs:
        print(f"job_profile: no JOB line in {path}")
        return 1
    # A probe whose step codes no longer match the update context prints other lines.
    if counted is None:
        print(f"job_profile: no jobs_done figure of the bench in {path}")
        return 1
    if len(jobs) != counted:
        print(f"job_profile: {len(jobs)} JOB lines against {counted} jobs in jobs_done")
        return 1
    total = 0
    print("kind                        jobs   points   cycles   cycles/point")
    for kind, name in KINDS.items():
        chosen = [job for job in jobs if job["kind"] == kind]
        points = sum(job["points"] for job in chosen)
        cycles = sum(job["flatten"] + job["build"] + job["swap"] + job["release"] for job in chosen)
        total += cycles
        per_point = f"{cycles / points:.0f}" if points else "-"
        print(f"{name:26s} {len(chosen):6d} {points:8d} {cycles:8d}   {per_point}")
    print(f"dropped at the start       {drops:6d}")
    print(f"all jobs                   {len(jobs):6d} {sum(j['points'] for j in jobs):8d} {total:8d}")
    print(f"deleted nodes removed      {sum(j['deleted'] for j in jobs):6d}")
    steps = {step: sum(job[step] for job in jobs) for step in ("flatten", "build", "swap", "release")}
    print("cycles by step: " + ", ".join(f"{step} {cycles}" for step, cycles in steps.items()))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
