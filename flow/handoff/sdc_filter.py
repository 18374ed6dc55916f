"""Standalone SDC from write_sdc's output, and the reduced sets that the model and the checks read.

sdc_filter.py standalone RAW LATENCIES OUT TITLE [PLAIN_PORT ...]
sdc_filter.py model|ports STANDALONE OUT
"""
import fnmatch
import re
import sys

DIVIDED = ("clk_div2", "clk_div4")
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{([^}]*)\}\]")
DELAY = re.compile(r"^(set_(?:input|output)_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? (.*)$")


def statements(path):
    """write_sdc's statements, each with its continuation lines joined."""
    joined = []
    pending = ""
    for line in open(path).read().splitlines():
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        joined.append(re.sub(r"\s{2,}", " ", pending + line))
        pending = ""
    return joined


def standalone(raw, latencies, target, title, plain):
    arrivals = {}
    roots = {}
    for line in open(latencies):
        words = line.split()
        if words[0] == "reference":
            key = (words[1], words[2], words[3])
            pick = max if words[3] == "max" else min
            arrivals[key] = pick(arrivals.get(key, float(words[4])), float(words[4]))
        elif words[0] == "root" and words[2] == "rise":
            roots.setdefault(words[5], []).append(float(words[4]))
    spread = {clock: max(values) - min(values) for clock, values in roots.items()}
    out = [f"# {title}"]
    for statement in statements(raw):
        if statement.startswith("#"):
            continue
        reference = REFERENCE.search(statement)
        if not reference:
            out.append(statement)
            continue
        match = DELAY.match(REFERENCE.sub("", statement))
        if not match:
            sys.exit(f"sdc_filter: no delay and clock in: {statement}")
        command, delay, clock, side, rest = match.groups()
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", rest)
        if ports and all(any(fnmatch.fnmatchcase(port, pattern) for pattern in plain) for port in ports):
            out.append(REFERENCE.sub("", statement))
            continue
        # The number holds the whole latency from the clk_core port, so a
        # generated clock's source latency must not be added again.
        for side in [side.strip()] if side else ["-min", "-max"]:
            key = (reference.group(1), clock, side[1:])
            if key not in arrivals:
                sys.exit(f"sdc_filter: no {side[1:]} arrival of {clock} at {reference.group(1)}")
            # An outside register clocked that much later gives an output's path that much more time.
            sign = 1 if command == "set_input_delay" else -1
            latency = arrivals[key]
            # At an output of a generated clock, OpenSTA gives the reference
            # pin the early source latency for setup and the late one for hold.
            if command == "set_output_delay" and clock in spread:
                latency += -spread[clock] if side == "-max" else spread[clock]
            out.append(f"{command} {float(delay) + sign * latency:.2f} -clock [get_clocks {{{clock}}}] {side} "
                       f"-source_latency_included {rest}")
    text = "\n".join(out) + "\n"
    # Names in braces are literal, so only the text outside them is searched.
    words = re.sub(r"\{[^{}]*\}", "{}", text)
    for pattern in (r"reference_pin", r"^\s*source\s", r"\$", r"\bproc\b", r"::", r"\[expr", r"_arrival\b", r"\benv\b"):
        if re.search(pattern, words, re.M):
            sys.exit(f"sdc_filter: {target} would still hold '{pattern}'")
    open(target, "w").write(text)


def reduced(source, target, drop_divided):
    # The model and the port checks set their own port timing, without uncertainty.
    # The model writer leaves the derates out, so the netlist is compared without them too.
    dropped = ("set_input_delay", "set_output_delay", "set_clock_uncertainty",
               "set_driving_cell", "set_load", "set_timing_derate")
    out = []
    for statement in statements(source):
        if statement.startswith(dropped):
            continue
        if drop_divided:
            if statement.startswith("create_generated_clock"):
                continue
            named = [clock for clock in DIVIDED if f"{{{clock}}}" in statement]
            if named and "[list" not in statement:
                continue
            for clock in named:
                statement = statement.replace(f" [get_clocks {{{clock}}}]", "")
            statement = re.sub(r"\[list\s+(\[get_clocks \{\w+\}\])\s*\]", r"\1", statement)
            if re.search(r"\[list\s*\]|-(?:from|to)\s*$|-(?:from|to) (?=-)", statement):
                sys.exit(f"sdc_filter: nothing left of a list in: {statement}")
            if any(clock in statement for clock in DIVIDED):
                continue
        out.append(statement)
    open(target, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    kind = sys.argv[1]
    if kind == "standalone":
        standalone(*sys.argv[2:6], sys.argv[6:])
    else:
        reduced(sys.argv[2], sys.argv[3], kind == "model")
