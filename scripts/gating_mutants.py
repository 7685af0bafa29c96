#!/usr/bin/env python3
"""Single-point mutants of the clock gate enables, and the table of their verdicts.

  gating_mutants.py list                      names of the mutants
  gating_mutants.py apply NAME ROOT           mutate the copy of rtl/ under ROOT
  gating_mutants.py table BUILD RUNS... OUT   table from BUILD/NAME/verdict, written to OUT

Each enable is written below as a template whose terms ({t0}, ...) and operators ({o0}, ...)
are replaced one at a time: a term stuck at 0, stuck at 1 or inverted, an operator turned from
OR to AND or back. The template with the original terms must match the RTL exactly once, so a
change of the RTL stops the generator instead of leaving a mutant that changes nothing.
"""
import os
import re
import sys

ENABLES = [
    {
        "name": "entry",
        "file": "rtl/subtable.sv",
        "template": "ram_clock_enable[b][s] = {t0}\n"
                    "                               {o0} ({t1} {o1} {t2})\n"
                    "                               {o2} ({t3} {o3} {t4} {o4} ({t5} {o5} {t6}));",
        "terms": [("clear", "clear_active"),
                  ("lookup_valid", "l1_valid"),
                  ("lookup_bank", "(lookup_bank == b[0])"),
                  ("queue_filled", "(queue_count != 2'd0)"),
                  ("head_bank", "(head_bank == b[0])"),
                  ("head_read", "~head.write"),
                  ("head_slot", "(head.slot == s[0])")],
        "operators": ["|", "&", "|", "&", "&", "|"],
    },
    {
        "name": "entry_wrap",
        "file": "rtl/entry_ram_wrap.sv",
        "template": "assign macro_clock_enable = {t0} {o0} {t1} {o1} {t2};",
        "terms": [("functional", "clock_enable"),
                  ("bist_write", "command_we_q"),
                  ("bist_read", "command_re_q")],
        "operators": ["|", "|"],
    },
    {
        "name": "count_read",
        "file": "rtl/insert_engine.sv",
        "template": "count_read_clock_enable[s] = ({t0} {o0} {t1}) {o1} ({t2} {o2} {t3});",
        "terms": [("command_valid", "rd_valid"),
                  ("not_delete", "(rd_op != CMD_DELETE)"),
                  ("scan_grant", "scan_grant"),
                  ("scan_sub", "(scan_sub == 2'(s))")],
        "operators": ["&", "|", "&"],
    },
] + [
    {
        "name": f"count_write{k}",
        "file": "rtl/insert_engine.sv",
        "template": f".write_clock_enable ({{t0}}),",
        "terms": [("count_wen", f"count_wen[{k}]")],
        "operators": [],
    }
    for k in range(4)
] + [
    {
        "name": "count_wrap_read",
        "file": "rtl/count_ram_wrap.sv",
        "template": "assign macro_read_enable  = {t0} {o0} ({t1} {o1} {t2});",
        "terms": [("functional", "read_clock_enable"),
                  ("bist_read", "command_re_q"),
                  ("bist_range", "command_in_range_q")],
        "operators": ["|", "&"],
    },
    {
        "name": "count_wrap_write",
        "file": "rtl/count_ram_wrap.sv",
        "template": "assign macro_write_enable = {t0} {o0} ({t1} {o1} {t2});",
        "terms": [("functional", "write_clock_enable"),
                  ("bist_write", "command_we_q"),
                  ("bist_range", "command_in_range_q")],
        "operators": ["|", "&"],
    },
    {
        "name": "learn_input",
        "file": "rtl/learn_front.sv",
        "template": "assign input_enable = p_valid | {t0};",
        "terms": [("move_valid", "mv_valid")],
        "operators": [],
    },
    {
        "name": "last_count",
        "file": "rtl/insert_engine.sv",
        "template": "assign last_enable = rst | {t0};",
        "terms": [("decision_valid", "dec_valid")],
        "operators": [],
    },
]

# The gate of one entry macro held open, for the check that must fail (u_sub2, bank 1, slot 0)
PLANT = {
    "file": "rtl/subtable.sv",
    "original": ".clock_enable (ram_clock_enable[1][0]),",
    "planted": ".clock_enable (ram_clock_enable[1][0] | (SUB == 2)),",
}


def text_of(enable, terms=None, operators=None):
    values = {f"t{i}": term for i, (_, term) in enumerate(enable["terms"])}
    values.update({f"o{i}": op for i, op in enumerate(enable["operators"])})
    for i, term in (terms or {}).items():
        values[f"t{i}"] = term
    for i, op in (operators or {}).items():
        values[f"o{i}"] = op
    return enable["template"].format(**values)


def mutants():
    found = {}
    for enable in ENABLES:
        original = text_of(enable)
        for i, (short, term) in enumerate(enable["terms"]):
            for kind, value in (("stuck0", "1'b0"), ("stuck1", "1'b1"), ("inverted", f"~({term})")):
                found[f"{enable['name']}.{short}.{kind}"] = (enable["file"], original,
                                                              text_of(enable, terms={i: value}))
        for i, op in enumerate(enable["operators"]):
            turned = "&" if op == "|" else "|"
            kind = "and" if turned == "&" else "or"
            found[f"{enable['name']}.op{i}.{kind}"] = (enable["file"], original,
                                                        text_of(enable, operators={i: turned}))
    return found


def apply(name, root):
    if name == "plant":
        path, original, changed = PLANT["file"], PLANT["original"], PLANT["planted"]
    else:
        table = mutants()
        if name not in table:
            sys.exit(f"gating_mutants: no mutant {name}")
        path, original, changed = table[name]
    target = os.path.join(root, path)
    text = open(target).read()
    if text.count(original) != 1:
        sys.exit(f"gating_mutants: {path} holds the original of {name} {text.count(original)} times, not once")
    open(target, "w").write(text.replace(original, changed))
    print(f"{name}: {path}: {' '.join(changed.split())}")


def read_verdict(path):
    runs = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"gating_mutants: unparsed verdict line in {path}: {line.rstrip()}")
        run, *verdict = [field if field != "-" else "" for field in fields]
        runs[run] = verdict
    return runs


def short_failure(text):
    text = re.sub(r"^BENCH FAIL: ", "", text)
    text = re.sub(r" \(at [0-9.]+, test \w+\)$", "", text)
    return text if len(text) <= 72 else text[:69] + "..."


def table(build, runs, out):
    kind_names = {"idle": "idle pulses", "lost": "lost accesses", "queue": "queue model"}
    lines = ["| Mutant | Bench, first failing run | Gating check |", "|---|---|---|"]
    survivors = []
    missing = []
    bench_alive = 0
    for name in mutants():
        path = os.path.join(build, name, "verdict")
        verdicts = read_verdict(path) if os.path.exists(path) else {}
        absent = [run for run in runs if run not in verdicts]
        if absent:
            missing.append(name)
            lines.append(f"| {name} | no verdict for {' '.join(absent)} | no verdict |")
            continue

        bench = "alive"
        for run in runs:
            state, reason = verdicts[run][0], verdicts[run][1]
            if state != "pass":
                bench = f"{run}: {short_failure(reason)}"
                break
        killed_runs = [run for run in runs if verdicts[run][2] == "fail"]
        unjudged = [run for run in runs if verdicts[run][2] not in ("pass", "fail")]
        if killed_runs:
            ports = {port for run in killed_runs for port in verdicts[run][3].split(",") if port}
            kinds = sorted({kind for run in killed_runs for kind in verdicts[run][4].split(",") if kind})
            gating = f"killed in {len(killed_runs)} of {len(runs)} runs, first {killed_runs[0]}; " \
                     f"{len(ports)} ports; " + ", ".join(kind_names.get(kind, kind) for kind in kinds)
        elif unjudged:
            gating = f"no verdict in {' '.join(unjudged)}"
        else:
            gating = "alive"

        if bench == "alive":
            bench_alive += 1
            if not killed_runs:
                survivors.append(name)
        lines.append(f"| {name} | {bench} | {gating} |")

    total = len(mutants())
    summary = [f"mutants {total}, left alive by the bench {bench_alive}, alive after both {len(survivors)}, "
               f"without a verdict {len(missing)}"]
    summary += [f"SURVIVOR {name}" for name in survivors]
    summary += [f"NO VERDICT {name}" for name in missing]
    text = "\n".join(lines + [""] + summary) + "\n"
    open(out, "w").write(text)
    print(text, end="")
    return 0 if not survivors and not missing else 1


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "list":
        print("\n".join(mutants()))
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "apply":
        apply(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) >= 5 and sys.argv[1] == "table":
        return table(sys.argv[2], sys.argv[3:-1], sys.argv[-1])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
