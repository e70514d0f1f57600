#!/usr/bin/env python3
# =============================================================================
# swap_sweep.py  Tone intervals of every configuration
# =============================================================================

import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as cases

ROOT = Path(__file__).resolve().parent.parent
FOLDER = "build/sweep"
INTERVAL = re.compile(r"INTERVAL tone \d+ \((\d+), (\d+), (\d+)\) (\d+) cycles")


def stream():
    """Every (M, n, t) twice, each updated tone after a tone passed through."""
    beats = cases.Stream(123)
    tone = 0
    for m in range(2, 17):
        for n in range(m):
            for t in range(n + 1):
                beats.config(m, n, t)
                for _ in range(2):
                    beats.factors(tone % 4096, 16)
                    tone += 1
                    beats.column(tone % 4096, n)
                    beats.factors(tone % 4096, n)
                    tone += 1
    return beats.beats


def budget(lanes, swaps):
    return ((240 + 48 * swaps) * ((16 + lanes - 1) // lanes)) // 4


def main():
    folder = ROOT / FOLDER
    folder.mkdir(parents=True, exist_ok=True)
    beats = stream()
    comments = ["Every configuration twice, each updated tone after a tone passed through"]
    (folder / "workload.in").write_text(cases.render(comments, beats))
    (folder / "workload.out").write_text(cases.render(comments, cases.model.process_stream(beats)))

    # Bench run with the interval of every tone printed
    for lanes in (3, 4):
        subprocess.run(["tb/run_bench.sh", "--lanes", str(lanes), "--run",
                        f"+test=workload +cases={FOLDER} +intervals"], cwd=ROOT, check=True,
                       stdout=subprocess.DEVNULL)
        name = f"test=workload,cases={FOLDER},intervals".replace("/", "_")
        log = ROOT / "build" / "bench" / f"lanes{lanes}" / f"run.{name}.log"
        rows = [tuple(map(int, match)) for match in INTERVAL.findall(log.read_text())]
        if not rows:
            sys.exit(f"no tone interval in {log}")
        worst = {}
        for m, n, t, interval in rows:
            if m == 0:
                continue
            slack = budget(lanes, n - t) - interval
            key = n - t
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, (m, n, t), interval)
        configs = len({row[:3] for row in rows if row[0]})
        print(f"LANES {lanes}: {configs} configurations")
        print("  swaps  least margin  configuration  interval  budget")
        for swaps in sorted(worst):
            slack, config, interval = worst[swaps]
            print(f"  {swaps:5d}  {slack:12d}  {str(config):13s}  {interval:8d}  {budget(lanes, swaps):6d}")


if __name__ == "__main__":
    main()
