import json
import re
import sys


def main():
    bloated_path, plan_path, out_path = sys.argv[1:4]
    with open(plan_path) as handle:
        plan = json.load(handle)
    with open(bloated_path) as handle:
        text = handle.read()

    # M6 stays closed only between the reserved bands
    x1, y1, x2, y2 = plan["die"]
    bands = sorted((low, high) for _, low, _, high in plan["m6_keepouts"])
    slabs = []
    bottom = y1
    for low, high in bands:
        if low > bottom:
            slabs.append((bottom, low))
        bottom = max(bottom, high)
    if bottom < y2:
        slabs.append((bottom, y2))
    rects = "".join(f"     RECT  {x1:g} {low:.4f} {x2:g} {high:.4f} ;\n" for low, high in slabs)

    pattern = re.compile(r"(    LAYER M6 ;\n)((?:     RECT [^\n]*\n)+)")
    obs = text[text.index("  OBS\n"):]
    match = pattern.search(obs)
    if not match:
        sys.exit("abstract: no M6 obstruction in the bloated view")
    obs = obs[:match.start()] + match.group(1) + rects + obs[match.end():]
    text = text[:text.index("  OBS\n")] + obs
    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
