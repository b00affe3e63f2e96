import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"^C '(.*)' (\d+)$")
BRANCH_ARMS = {"if", "else", "cond_then", "cond_else"}


def read_points(paths, source_dir):
    points = defaultdict(int)
    spans = {}
    for path in paths:
        with open(path) as handle:
            for text in handle:
                match = POINT.match(text.rstrip("\n"))
                if not match:
                    if text.startswith("#") or not text.strip():
                        continue
                    sys.exit(f"coverage: unparsed line in {path}: {text.strip()}")
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
                name = fields.get("f", "")
                if not name.startswith(source_dir):
                    continue
                # instances of one module share a point, which is reached if any instance reaches it
                key = (name, int(fields["l"]), int(fields.get("n", 0)), fields["t"], fields["o"])
                points[key] += int(match.group(2))
                lines = []
                for part in fields.get("S", "").split(","):
                    if part:
                        first, _, final = part.partition("-")
                        lines.extend(range(int(first), int(final or first) + 1))
                spans[key] = sorted(set(spans.get(key, []) + lines))
    return points, spans


def figures(points, spans):
    branches = {}
    lines = defaultdict(int)
    for key, count in points.items():
        name, line, _, kind, comment = key
        if kind == "branch" and comment in BRANCH_ARMS or kind == "line" and comment == "case":
            branches[key] = count
        for covered in spans[key] or ([line] if kind == "line" else []):
            lines[(name, covered)] = max(lines[(name, covered)], count)
    return lines, branches


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", nargs="+")
    parser.add_argument("--source", default="rtl/")
    parser.add_argument("--line-bar", type=float, default=90.0)
    parser.add_argument("--branch-bar", type=float, default=90.0)
    parser.add_argument("--uncovered")
    options = parser.parse_args()

    points, spans = read_points(options.data, options.source)
    if not points:
        sys.exit(f"coverage: no points under {options.source} in {' '.join(options.data)}")
    lines, branches = figures(points, spans)
    line_hit = sum(1 for count in lines.values() if count > 0)
    branch_hit = sum(1 for count in branches.values() if count > 0)
    line_percent = percent(line_hit, len(lines))
    branch_percent = percent(branch_hit, len(branches))

    # per file
    by_file = defaultdict(lambda: [0, 0, 0, 0])
    for (name, _), count in lines.items():
        by_file[name][0] += count > 0
        by_file[name][1] += 1
    for (name, *_), count in branches.items():
        by_file[name][2] += count > 0
        by_file[name][3] += 1
    for name in sorted(by_file):
        line_a, line_b, branch_a, branch_b = by_file[name]
        print(f"{name:28s} lines {line_a:5d}/{line_b:<5d} {percent(line_a, line_b):6.2f}%   "
              f"branches {branch_a:5d}/{branch_b:<5d} {percent(branch_a, branch_b):6.2f}%")

    if options.uncovered:
        with open(options.uncovered, "w") as handle:
            for key in sorted(branches):
                if branches[key] == 0:
                    handle.write(f"branch {key[0]}:{key[1]}:{key[2]} {key[4]}\n")
            for name, line in sorted(lines):
                if lines[(name, line)] == 0:
                    handle.write(f"line {name}:{line}\n")

    print(f"FIGURE coverage_line_pct {line_percent:.2f}")
    print(f"FIGURE coverage_branch_pct {branch_percent:.2f}")
    failed = []
    if line_percent < options.line_bar:
        failed.append(f"lines {line_percent:.2f}% below {options.line_bar}%")
    if branch_percent < options.branch_bar:
        failed.append(f"branches {branch_percent:.2f}% below {options.branch_bar}%")
    if failed:
        print("coverage FAIL: " + ", ".join(failed))
        return 1
    print(f"coverage PASS: lines {line_hit} of {len(lines)}, branches {branch_hit} of {len(branches)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
