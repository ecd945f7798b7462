#!/usr/bin/env python3
"""Ten worst setup and hold endpoints per mode and corner, grouped by class."""
import argparse
import concurrent.futures
import os
import subprocess
import sys

MODES = ("func", "shift", "capture")
CLASSES = ("macro bus", "report-queue output", "port", "crossing bound", "reset recovery",
           "scan path", "register")


def path_class(mode, start, end, start_clock, end_clock):
    start_pin = start.rsplit("/", 1)[-1]
    end_pin = end.rsplit("/", 1)[-1]
    if "/" not in end and end.startswith(("rpt_valid", "rpt_data")):
        return "report-queue output"
    if "u_mem/" in start or "u_mem/" in end:
        return "macro bus"
    if "/" not in start and start.startswith("rst_") or end_pin == "RESET_B" and "/" in start:
        return "reset recovery"
    if start.startswith("scan_") or end.startswith("scan_") or end_pin in ("SCD", "SCE"):
        return "scan path"
    if "/" not in start or "/" not in end:
        return "port"
    synchronous = {start_clock, end_clock} <= {"clk_core", "clk_cfg"} or start_clock == end_clock
    if not synchronous:
        return "crossing bound"
    return "register"


def run_corner(args, mode, corner):
    out = os.path.join(args.out, f"{mode}_{corner}.tsv")
    env = dict(os.environ)
    env.update({
        "MARGIN_LIBS": " ".join(args.libs[corner]),
        "MARGIN_DB": args.db,
        "MARGIN_SPEF": args.spef[corner],
        "MARGIN_MODE": mode,
        "MARGIN_SDC": os.path.join(args.constraints, f"{mode}.sdc"),
        "MARGIN_COUNT": str(args.count),
        "MARGIN_OUT": out,
        "CONSTRAINTS_DIR": args.constraints,
    })
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run(args.timer.split() + [args.script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit(f"margins: timer failed for {mode} {corner}, see {log}")
    rows = []
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"margins: unparsed line in {out}: {line!r}")
            check, slack, start, end, start_clock, end_clock = fields
            rows.append((check, float(slack), start, end, start_clock, end_clock,
                         path_class(mode, start, end, start_clock, end_clock)))
    if not any(row[0] == "setup" for row in rows) or not any(row[0] == "hold" for row in rows):
        sys.exit(f"margins: no setup or no hold paths in {out}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.libs = {"slow": args.libs_slow, "fast": args.libs_fast}
    args.spef = {"slow": args.spef_slow, "fast": args.spef_fast}
    os.makedirs(args.out, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=6) as pool:
        for mode in MODES:
            for corner in ("slow", "fast"):
                jobs[(mode, corner)] = pool.submit(run_corner, args, mode, corner)
    results = {key: job.result() for key, job in jobs.items()}

    lines = []
    for (mode, corner), rows in results.items():
        for check in ("setup", "hold"):
            chosen = sorted((row for row in rows if row[0] == check), key=lambda row: row[1])
            lines.append(f"{mode} {corner} {check}: ten worst endpoints")
            for row in chosen[:args.worst]:
                lines.append(f"  {row[1]:8.3f}  {row[6]:<20} {row[2]} -> {row[3]} ({row[4]} -> {row[5]})")
            lines.append(f"{mode} {corner} {check}: worst of each class")
            for name in CLASSES:
                members = [row for row in chosen if row[6] == name]
                if members:
                    row = members[0]
                    lines.append(f"  {row[1]:8.3f}  {name:<20} {row[2]} -> {row[3]} ({row[4]} -> {row[5]})")
            lines.append("")
    text = "\n".join(lines)
    with open(os.path.join(args.out, "margins.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
