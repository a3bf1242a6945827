#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main() -> int:
    status = 0
    for name in sys.argv[1:]:
        report = Path("build/signoff") / name / "report.json"
        if not report.exists():
            print(f"{name}: no report")
            status = 1
            continue
        data = json.loads(report.read_text())
        bars = "release bars" if data.get("release") else "ordinary bars"
        print(f"{name}: SIGNOFF {data.get('verdict')} ({bars})")
    return status


if __name__ == "__main__":
    sys.exit(main())
