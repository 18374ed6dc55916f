"""Standalone SDC from write_sdc's output, and the reduced sets that the model and the checks read.

sdc_filter.py standalone RAW LATENCIES OUT TITLE
sdc_filter.py model|ports STANDALONE OUT
"""
import re
import sys

DIVIDED = ("clk_div2", "clk_div4")
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{[^}]*\}\]")
DELAY = re.compile(r"^(set_(?:input|output)_delay) (-?[\d.]+) (.*-clock \[get_clocks \{(\S+)\}\].*)$")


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


def standalone(raw, latencies, target, title):
    means = {}
    for line in open(latencies):
        words = line.split()
        if words[0] == "mean":
            means[words[1]] = float(words[2])
    out = [f"# {title}"]
    for statement in statements(raw):
        if statement.startswith("#"):
            continue
        if REFERENCE.search(statement):
            match = DELAY.match(REFERENCE.sub("", statement))
            if not match:
                sys.exit(f"sdc_filter: no delay and clock in: {statement}")
            command, delay, rest, clock = match.groups()
            if clock not in means:
                sys.exit(f"sdc_filter: no mean arrival of {clock}")
            # An outside register clocked at the mean arrival gives the output's path that much more time.
            sign = 1 if command == "set_input_delay" else -1
            statement = f"{command} {float(delay) + sign * means[clock]:.2f} {rest}"
        out.append(statement)
    text = "\n".join(out) + "\n"
    for pattern in (r"reference_pin", r"^\s*source\s", r"\$", r"\bproc\b", r"::", r"\[expr", r"_arrival\b", r"\benv\b"):
        if re.search(pattern, text, re.M):
            sys.exit(f"sdc_filter: {target} would still hold '{pattern}'")
    open(target, "w").write(text)


def reduced(source, target, drop_divided):
    # The model and the port checks set their own port timing, without uncertainty.
    dropped = ("set_input_delay", "set_output_delay", "set_clock_uncertainty",
               "set_driving_cell", "set_load")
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
        standalone(*sys.argv[2:6])
    else:
        reduced(sys.argv[2], sys.argv[3], kind == "model")
