import json
import re
import sys


def main():
    bloated_path, plan_path, out_path = sys.argv[1:4]
    with open(plan_path) as handle:
        plan = json.load(handle)
    with open(bloated_path) as handle:
        text = handle.read()

    # M6 stays closed outside the reserved bands
    x1, y1, x2, y2 = plan["die"]
    bands = [(max(left, x1), max(low, y1), min(right, x2), min(high, y2))
             for left, low, right, high in plan["m6_keepouts"]]
    edges = sorted({y1, y2} | {y for band in bands for y in band[1::2]})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        spans = []
        left = x1
        for start, end in sorted((band[0], band[2]) for band in bands if band[1] <= low and band[3] >= high):
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < x2:
            spans.append((left, x2))
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1] = (slabs[-1][0], high, spans)
        else:
            slabs.append((low, high, spans))
    rects = "".join(f"     RECT  {left:g} {low:.4f} {right:g} {high:.4f} ;\n"
                    for low, high, spans in slabs for left, right in spans)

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
