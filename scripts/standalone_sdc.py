#!/usr/bin/env python3
"""Write a mode's constraints as a standalone SDC for one corner of the views.

usage: standalone_sdc.py SDC TIMING CORNER OUT
       standalone_sdc.py --measure SDC - CORNER OUT

SDC is the project's constraints of the mode, TIMING the report of a timing
session at CORNER with those constraints (scripts/view_timing.tcl), whose
'reference' lines name the register clock pin that each clock's port budgets
count from. The output holds every constraint with its Tcl variables, loops
and conditions resolved, and each port delay counts from the named pin, so it
loads without the sign-off command's install.

With --measure the port delays are all zero, from the clock edge at the port,
and the driving cells and clock uncertainty are left out: the conditions of
the timing models, whose figures then read directly from flat slack.
"""
import re
import sys
import tkinter

HELPER = re.compile(r"(^|/)signoff/sdc\.tcl$")
QUERY = "\x01"

RECORDED = [
    "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
    "set_timing_derate", "set_max_fanout", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_false_path", "set_propagated_clock", "set_input_transition", "set_max_transition",
    "set_multicycle_path", "set_clock_groups", "set_disable_timing", "create_generated_clock",
]

QUERIES = ["get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "all_inputs", "all_outputs",
           "all_clocks", "all_registers", "current_design"]


class Failed(Exception):
    pass


def read_references(path, corner):
    references = {}
    found_corner = None
    ended = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["corner"]:
            found_corner = words[1]
        elif words[:1] == ["reference"]:
            if len(words) != 4:
                raise Failed(f"{path}: reference line not read: {line.strip()}")
            references[words[1]] = (words[2], float(words[3]))
        elif words[:1] == ["end"]:
            ended = True
    if found_corner != corner:
        raise Failed(f"{path} is a report of corner {found_corner}, not {corner}")
    if not ended:
        raise Failed(f"{path} has no end line: the timing session did not finish")
    return references


def quote(word):
    if word.startswith(QUERY):
        return word[1:]
    if word and re.fullmatch(r"[\w.:/+-]+", word):
        return word
    if "{" in word or "}" in word or "\\" in word:
        raise Failed(f"value not written: {word!r}")
    return "{" + word + "}"


def query_text(name, patterns):
    if not patterns:
        return f"[{name}]"
    if len(patterns) == 1 and re.fullmatch(r"[\w.:/*-]+", patterns[0]):
        return f"[{name} {patterns[0]}]"
    return f"[{name} {{{' '.join(patterns)}}}]"


def commands(text):
    """Top-level Tcl commands of a file, with the comment and blank lines between them."""
    interpreter = tkinter.Tcl()
    pending = ""
    for line in text.splitlines(keepends=True):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            yield "comment", line.rstrip("\n")
            continue
        pending += line
        if str(interpreter.call("info", "complete", pending)) == "1":
            yield "command", pending
            pending = ""
    if pending.strip():
        raise Failed("the file ends inside a command")


def convert(sdc_path, references, measure):
    interpreter = tkinter.Tcl()
    interpreter.eval("unset -nocomplain ::env(TEST_PINS_FREE)")
    output = []
    held = []

    def record(name, *args):
        words = list(args)
        if measure and name in ("set_driving_cell", "set_clock_uncertainty"):
            return ""
        if measure and name in ("set_input_delay", "set_output_delay"):
            words = measured_delay(words)
        output.append(" ".join([name] + [quote(word) for word in words]))
        return ""

    def measured_delay(words):
        kept = []
        index = 0
        value_seen = False
        while index < len(words):
            word = words[index]
            if word == "-reference_pin":
                index += 2
                continue
            if word in ("-clock",):
                kept += [word, words[index + 1]]
                index += 2
                continue
            if not word.startswith("-") and not word.startswith(QUERY) and not value_seen:
                kept.append("0.0")
                value_seen = True
                index += 1
                continue
            kept.append(word)
            index += 1
        return kept

    def query(name):
        def run(*args):
            patterns = []
            for arg in args:
                if arg.startswith("-"):
                    raise Failed(f"{sdc_path}: option {arg} of {name} is not written")
                patterns += interpreter.splitlist(arg)
            return QUERY + query_text(name, patterns)
        return run

    def at_mean_arrival(clock):
        if measure:
            return interpreter.call("list", "-clock", clock)
        if clock not in references:
            raise Failed(f"no reference pin of {clock} in the timing report")
        pin = references[clock][0]
        return interpreter.call("list", "-clock", clock, "-reference_pin", QUERY + query_text("get_pins", [pin]))

    def source(path):
        if not HELPER.search(path):
            raise Failed(f"{sdc_path}: source of {path} is not resolved")
        return ""

    for name in RECORDED:
        interpreter.createcommand(name, lambda *args, name=name: record(name, *args))
    for name in QUERIES:
        interpreter.createcommand(name, query(name))
    interpreter.createcommand("at_mean_arrival", at_mean_arrival)
    interpreter.createcommand("source", source)
    interpreter.createcommand("mean_clock_arrival", lambda *args: (_ for _ in ()).throw(
        Failed(f"{sdc_path}: mean_clock_arrival is not resolved")))
    interpreter.eval("rename unknown {}; proc unknown {args} { error \"command not written: [lindex $args 0]\" }")

    lines = []
    try:
        for kind, chunk in commands(open(sdc_path).read()):
            if kind == "comment":
                lines.append(chunk)
                continue
            before = len(output)
            interpreter.eval(chunk)
            lines += output[before:]
    except tkinter.TclError as error:
        raise Failed(f"{sdc_path}: {error}")
    return lines


def tidy(lines):
    """Drop comment groups that no longer head any command, and repeated blank lines."""
    kept = []
    group = []
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            group.append(line)
            continue
        kept += group + [line]
        group = []
    text = "\n".join(kept)
    return re.sub(r"\n{3,}", "\n\n", text).strip("\n") + "\n"


def main():
    arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
    measure = "--measure" in sys.argv[1:]
    if len(arguments) != 4:
        sys.exit(__doc__)
    sdc_path, timing_path, corner, out_path = arguments
    try:
        references = {} if measure else read_references(timing_path, corner)
        lines = convert(sdc_path, references, measure)
    except (OSError, Failed) as error:
        sys.exit(f"standalone sdc: {error}")
    head = [f"# generated by scripts/standalone_sdc.py from {sdc_path}, {corner} corner"]
    if measure:
        head.append("# port delays zero from the clock edge at the port, no driving cells and no uncertainty")
    else:
        for clock, (pin, mean) in sorted(references.items()):
            head.append(f"# {clock} port delays count from {pin}, the register nearest the mean "
                        f"clock arrival ({mean:.3f} ns at this corner)")
    with open(out_path, "w") as stream:
        stream.write("\n".join(head) + "\n\n" + tidy(lines))


if __name__ == "__main__":
    main()
