#!/usr/bin/env python3
# ==============================================================================
# deinterleaver_proof.py
# Proof copies of the deinterleaver's read request mutant
# ==============================================================================

# Run as: scripts/deinterleaver_proof.py --out DIR [--timeout SECONDS]

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = "rtl/lane_decoder/deinterleaver.sv"
DEPTH = 4

# Valid bit of each stage that the shadows follow
STAGES = [
    ("request_pair", "request_valid"),
    ("return_pair_1", "return_valid_1"),
    ("return_pair_2", "return_valid_2"),
    ("return_pair_3", "return_valid_3"),
]


def fail(message):
    sys.exit(f"deinterleaver_proof: {message}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ------------------------------------------------------------------------------
# Reading the RTL
# ------------------------------------------------------------------------------

def mutant_site(text):
    match = re.search(r"^\s*if \(stage_valid\) begin\n\s*request_pair\s*<=\s*(\w+);", text, re.M)
    if not match:
        fail(f"no request_pair load under stage_valid in {SOURCE}")
    return line_of(text, match.start() + match.group(0).index("if")), match.group(1)


def stage_index_load(text):
    match = re.search(r"^\s*if \((\w+)\) begin\n\s*stage_index\s*<=\s*([^;]+);", text, re.M)
    if not match:
        fail(f"no enabled stage_index load in {SOURCE}")
    return match.group(1), match.group(2).strip()


def check_stages(text):
    for (earlier, _), (later, _) in zip(STAGES, STAGES[1:]):
        if not re.search(rf"^\s*{later}\s*<=\s*{earlier};", text, re.M):
            fail(f"{later} is not loaded from {earlier} in every cycle")
    chain = [("stage_valid", "request_valid")]
    chain += [(earlier[1], later[1]) for earlier, later in zip(STAGES, STAGES[1:])]
    for earlier, later in chain:
        if not re.search(rf"^\s*{later}\s*<=\s*{earlier};", text, re.M):
            fail(f"{later} does not follow {earlier}")


def request_width(text):
    match = re.search(r"^\s*logic\s+(\[[^\]]+\])\s+request_pair;", text, re.M)
    if not match:
        fail("no declaration of request_pair")
    return match.group(1)


# ------------------------------------------------------------------------------
# Assertions dropped
# ------------------------------------------------------------------------------

def drop_assertions(text):
    lines = text.split("\n")
    keep = [True] * len(lines)
    dropped = []

    index = 0
    while index < len(lines):
        if not re.match(r"\s*always_ff\b", lines[index]):
            index += 1
            continue
        depth = 0
        end = index
        for end in range(index, len(lines)):
            depth += len(re.findall(r"\bbegin\b", lines[end]))
            depth -= len(re.findall(r"\bend\b", lines[end]))
            if depth == 0:
                break
        block = lines[index:end + 1]
        if any(re.search(r"\bassert\b", line) for line in block):
            start = index
            while start > 0 and lines[start - 1].strip().startswith("//"):
                start -= 1
            if start > 0 and not lines[start - 1].strip():
                start -= 1
            for number in range(start, end + 1):
                keep[number] = False
            dropped.append(index + 1)
        index = end + 1

    kept = [line for line, flag in zip(lines, keep) if flag]
    if any(re.search(r"\bassert\b", line) for line in kept):
        fail(f"an assertion outside an always_ff block is left in {SOURCE}")
    return "\n".join(kept), dropped


# ------------------------------------------------------------------------------
# Shadow registers
# ------------------------------------------------------------------------------

def shadow_block(width, load):
    names = [f"shadow_{stage}" for stage, _ in STAGES]
    span = max(len(name) for name in names)
    text = [
        "",
        "    // ------------------------------------------------------------------------",
        "    // Mutant shadow",
        "    // ------------------------------------------------------------------------",
        "",
        "    // request_pair loaded in every cycle, and its return stages",
    ]
    text += [f"    logic {width} {name};" for name in names]
    text += ["", "    always_ff @(posedge clk) begin"]
    sources = [load] + names[:-1]
    text += [f"        {name:<{span}} <= {source};" for name, source in zip(names, sources)]
    text += ["    end", ""]

    text += [
        "    // Shadows start equal to the design",
        "    logic first_step = 1'b1;",
        "",
        "    always_ff @(posedge clk) begin",
        "        first_step <= 1'b0;",
        "    end",
        "",
        "    always_comb begin",
        "        if (first_step) begin",
    ]
    text += [f"            assume ({name} == {stage});" for name, (stage, _) in zip(names, STAGES)]
    text += ["        end", "    end", ""]

    text += ["    // Each valid stage equals its shadow", "    always_comb begin"]
    text += [f"        if ({valid}) assert ({stage} == {name});" for name, (stage, valid) in zip(names, STAGES)]
    text += ["    end", ""]
    return "\n".join(text)


def proof_copy(text, block, site):
    position = text.rfind("endmodule")
    if position < 0:
        fail(f"no endmodule in {SOURCE}")
    header = (f"// Generated by scripts/deinterleaver_proof.py from {SOURCE},\n"
              f"// stage_valid stuck at 1 at line {site}\n")
    return header + text[:position].rstrip("\n") + "\n" + block + "\n" + text[position:]


# ------------------------------------------------------------------------------
# Files of the run
# ------------------------------------------------------------------------------

# The clock gates are replaced by the clock because no register of the
# property sits behind one, and the cell wrapper has no model here.
CLOCK_GATE = """\
// Generated by scripts/deinterleaver_proof.py
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    assign gated_clk = clk;

endmodule
"""

SBY = """\
# Generated by scripts/deinterleaver_proof.py
[tasks]
proof
wrong

[options]
mode    prove
depth   {depth}
timeout {timeout}
wrong: expect fail

[engines]
smtbmc z3

[script]
read_slang --top deinterleaver --single-unit --ignore-timing clock_gate.sv deinterleaver.sv
prep -top deinterleaver

[files]
clock_gate.sv
proof: deinterleaver.sv deinterleaver_proof.sv
wrong: deinterleaver.sv deinterleaver_wrong.sv
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=60)
    arguments = parser.parse_args()

    text = (ROOT / SOURCE).read_text()
    site, load = mutant_site(text)
    check_stages(text)
    width = request_width(text)
    enable, next_index = stage_index_load(text)
    body, dropped = drop_assertions(text)

    # The wrong shadow takes the next stage_index one cycle early
    right = shadow_block(width, load)
    wrong = shadow_block(width, f"{enable} ? {next_index} : {load}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "deinterleaver_proof.sv").write_text(proof_copy(body, right, site))
    (out / "deinterleaver_wrong.sv").write_text(proof_copy(body, wrong, site))
    (out / "clock_gate.sv").write_text(CLOCK_GATE)
    (out / "deinterleaver.sby").write_text(SBY.format(depth=DEPTH, timeout=arguments.timeout))

    print(f"info  mutant site {SOURCE} line {site}, request_pair <= {load}")
    print(f"info  assertions dropped at lines {', '.join(str(line) for line in dropped) or 'none'}")
    print(f"info  wrong shadow loads {enable} ? {next_index} : {load}")


if __name__ == "__main__":
    main()
