import re
import sys

MACROS = 18
CYCLE_LIMIT = 50000         # the specification's bound on a full BIST run


def check(name, path):
    """The excerpt of one BIST run's log and the problems found in it."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [], [f"{name}: cannot read {path}: {error.strerror}"]
    problems = []
    excerpt = []

    # BENCH RESULT
    if "BENCH PASS" not in lines:
        problems.append(f"{name}: no BENCH PASS line")
    problems += [f"{name}: {line}" for line in lines if line.startswith("BENCH FAIL")][:5]

    # CYCLES
    cycles = [int(match.group(1)) for line in lines for match in [re.fullmatch(r"FIGURE bist_cycles (\d+)", line)]
              if match]
    if len(cycles) != 1:
        problems.append(f"{name}: {len(cycles)} FIGURE bist_cycles lines, expected 1")
    elif cycles[0] >= CYCLE_LIMIT:
        problems.append(f"{name}: BIST took {cycles[0]} cycles, the limit is {CYCLE_LIMIT}")

    # RESULT PINS
    done = [line for line in lines if line.startswith("BIST done")]
    if not done:
        problems.append(f"{name}: bist_done never rose")
    problems += [f"{name}: {line}" for line in done if not line.endswith("bist_fail 0")]

    # STATUS READS AFTER A RUN
    # Every read with done set lists the 18 macros; the excerpt keeps the events and the first such list.
    reads = [index for index, line in enumerate(lines) if re.match(r"BIST_STATUS \w+ at .*: done 1,", line)]
    if not reads:
        problems.append(f"{name}: no BIST_STATUS read with done set")
    for read in reads:
        macros = [line for line in lines[read + 1:read + 1 + MACROS] if line.startswith("BIST_STATUS bit")]
        if len(macros) != MACROS:
            problems.append(f"{name}: {len(macros)} macros listed after line {read + 1}, expected {MACROS}")
        problems += [f"{name}: {line}" for line in macros if not line.endswith(": pass")]
        if read == reads[0]:
            excerpt += [line for line in lines[:read + 1] if re.match(r"BIST (start|done)|BIST_STATUS \w+ at", line)]
            excerpt += macros
    excerpt += [line for line in lines[reads[0] + 1 if reads else 0:]
                if re.match(r"BIST (start|done)|BIST_STATUS \w+ at", line)]
    excerpt += [line for line in lines if line.startswith("FIGURE bist_cycles") or line == "BENCH PASS"]
    return excerpt, problems


def main():
    failed = False
    for word in sys.argv[1:]:
        name, _, path = word.partition("=")
        excerpt, problems = check(name, path)
        print(f"BIST run on the {name}, {path}")
        for line in excerpt:
            print(f"  {line}")
        for problem in problems:
            print(f"FAIL {problem}")
        failed = failed or bool(problems)
    if len(sys.argv) < 2:
        print("FAIL no log given")
        failed = True
    print("BIST LOG FAIL" if failed else "BIST LOG PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
