#!/usr/bin/env python3
"""Cases of scripts/hold_count.py on small DEFs, each with the exit status it must give."""

import pathlib
import subprocess
import sys
import tempfile

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "hold_count.py"


def write_def(folder, name, instances):
    lines = [f"    - {inst} {master} + PLACED ( 0 0 ) N ;" for inst, master in instances]
    text = "VERSION 5.8 ;\nDESIGN top ;\n" + f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + \
        "\nEND COMPONENTS\nEND DESIGN\n"
    path = folder / name
    path.write_text(text)
    return path


def run(folder, final, stages, limit):
    command = [sys.executable, str(SCRIPT), "--final", str(final), "--limit", str(limit)]
    for stage, path in stages:
        command += ["--stage", f"{stage}={path}"]
    return subprocess.run(command, capture_output=True, text=True, cwd=folder)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        tree = write_def(folder, "tree.def", [("_1_", "AND2x2_ASAP7_75t_L"), ("hold1", "HB1xp67_ASAP7_75t_R")])
        route = write_def(folder, "route.def", [("_1_", "AND2x2_ASAP7_75t_L"), ("hold1", "HB1xp67_ASAP7_75t_R"),
                                                ("hold2", "BUFx2_ASAP7_75t_L")])
        final = write_def(folder, "final.def", [("_1_", "AND2x2_ASAP7_75t_L"), ("hold1", "HB1xp67_ASAP7_75t_R"),
                                                ("hold2", "BUFx2_ASAP7_75t_L"), ("holder_3", "BUFx2_ASAP7_75t_L")])
        broken = folder / "broken.def"
        broken.write_text("VERSION 5.8 ;\nCOMPONENTS 4 ;\n    - hold1 HB1xp67_ASAP7_75t_R ;\n")
        cases = [
            ("counts by stage", [("tree", tree), ("routing", route)], 2, 0, "tree 1, routing 1"),
            ("over the limit", [("tree", tree), ("routing", route)], 1, 1, "over the limit"),
            ("stage missing", [("tree", tree), ("routing", folder / "none.def")], 9, 1, "cannot read"),
            ("stage cut short", [("tree", tree), ("routing", broken)], 9, 1, "no complete COMPONENTS"),
            ("cell in no stage", [("tree", tree)], 9, 1, "in no stage's database"),
        ]
        for label, stages, limit, status, says in cases:
            result = run(folder, final, stages, limit)
            output = result.stdout + result.stderr
            good = result.returncode == status and says in output
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {label}: exit {result.returncode}")
    print("hold-count-test: " + ("pass" if failures == 0 else f"FAIL, {failures} cases"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
