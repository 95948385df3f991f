#!/usr/bin/env python3
"""Sign-off inputs: every file that a release's sign-off run reads is made by
the builds that make signoff runs before it, or is committed.

make signoff builds the releases in turn and starts each release's sign-off
run once that release's build targets have ended. This check reads each
release's sign-off configuration (signoff/<release>.toml) and the design file
that it names, collects every path in them, and asks make (a dry run with
verbose debugging, which lists every file in the dependency graph of its
goals) whether the build targets of that release and of the releases before
it make each path under build/. A path inside a patched copy counts as made
when the copy's 'applied' marker is in the graph and the path's source is
committed. A path outside build/ must be in the tree.

Usage: run.py [--root DIR]
Prints one line per release and 'signoff inputs: PASS' or
'signoff inputs: FAIL (N misses)' last; exit status 0 or 1.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

PATH_RE = re.compile(r"^[\w.+-]+(/[\w.+-]+)+$")


def make(root, args, python):
    env = dict(os.environ, PYTHON=python)
    return subprocess.run(["make", "--no-print-directory", "-C", root] + args,
                          env=env, capture_output=True, text=True)


def make_variable(root, name, python):
    result = make(root, ["-s", "--eval", "print-var-%: ; @echo $($*)", "print-var-" + name], python)
    if result.returncode != 0:
        sys.exit(f"signoff inputs: FAIL (make could not print {name}: {result.stderr.strip()})")
    value = result.stdout.split()
    if not value:
        sys.exit(f"signoff inputs: FAIL (make variable {name} is empty)")
    return value


def graph(root, goals, python):
    result = make(root, ["-n", "--debug=v"] + goals, python)
    if result.returncode != 0:
        sys.exit(f"signoff inputs: FAIL (make -n {' '.join(goals)} exited {result.returncode}: "
                 f"{result.stderr.strip()[-400:]})")
    files = set(re.findall(r"Considering target file '([^']+)'", result.stdout))
    if not files:
        sys.exit(f"signoff inputs: FAIL (no target file in make's debug output for {' '.join(goals)})")
    return files


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def named_paths(root, config):
    """Paths named by a sign-off configuration and its design file."""
    with open(os.path.join(root, config), "rb") as handle:
        data = tomllib.load(handle)
    paths = {text for text in strings(data) if PATH_RE.match(text)}
    design = data.get("design")
    if not design:
        sys.exit(f"signoff inputs: FAIL ({config} names no design file)")
    with open(os.path.join(root, design)) as handle:
        paths |= {text for text in strings(json.load(handle)) if PATH_RE.match(text)}
    return paths


def made(path, files, root):
    if path in files:
        return True
    parts = path.split("/")
    for depth in range(len(parts) - 1, 0, -1):
        folder = "/".join(parts[:depth])
        if folder + "/applied" in files:
            source = "/".join(parts[depth:])
            return os.path.exists(os.path.join(root, source))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--python", default=os.environ.get("PYTHON", sys.executable))
    args = parser.parse_args()
    root = os.path.abspath(args.root)

    releases = make_variable(root, "SIGNOFF_RELEASES", args.python)
    goals = []
    misses = 0
    for release in releases:
        goals += make_variable(root, "SIGNOFF_BUILD_" + release, args.python)
        files = graph(root, goals, args.python)
        config = f"signoff/{release}.toml"
        if not os.path.exists(os.path.join(root, config)):
            print(f"{release}: FAIL (no {config})")
            misses += 1
            continue
        paths = sorted(named_paths(root, config))
        missing = []
        for path in paths:
            if path.startswith("build/"):
                if not made(path, files, root):
                    missing.append(path + " (not made by " + " ".join(goals) + ")")
            elif not os.path.exists(os.path.join(root, path)):
                missing.append(path + " (not in the tree)")
        built = sum(1 for path in paths if path.startswith("build/"))
        if missing:
            misses += len(missing)
            print(f"{release}: FAIL, {len(missing)} of {len(paths)} named paths missing:")
            for line in missing:
                print(f"  {line}")
        else:
            print(f"{release}: {len(paths)} named paths, {built} under build/ made by the builds before its sign-off")
    if misses:
        print(f"signoff inputs: FAIL ({misses} misses)")
        return 1
    print("signoff inputs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
