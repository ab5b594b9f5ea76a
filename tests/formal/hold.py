import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
DEPTH = 3

# gates whose enable must preserve every hold, by module, and the registers
# that each one clocks in every lane
GATES = {
    "stager": ("rtl/stager.sv", ["rtl/sram_256x256.sv"], {
        "u_read_gate": ["active", "queued", "slot", "word", "addr"],
        "u_ahead_gate": ["requesting", "outstanding", "credit_return", "credits", "occupancy",
                         "read_pointer", "phase", "position", "valid"],
    }),
    "gather": ("rtl/gather.sv", [], {
        "u_link_gate": ["arrive_valid", "count", "complete", "filled", "write_pointer",
                        "read_pointer"],
    }),
}


def closing(text, start, opening, closing_token):
    depth = 0
    for match in re.compile(rf"({opening})|({closing_token})").finditer(text, start):
        if match.group(1):
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return match.end()
    raise ValueError(f"no closing {closing_token} after offset {start}")


def gate_ports(text, gate):
    match = re.search(rf"\bclock_gate\s+{gate}\s*\(", text)
    if not match:
        raise ValueError(f"no clock_gate {gate}")
    body = text[match.end() - 1:closing(text, match.end() - 1, r"\(", r"\)")]
    ports = {}
    for port in re.finditer(r"\.(\w+)\s*\(", body):
        end = closing(body, port.end() - 1, r"\(", r"\)")
        ports[port.group(1)] = " ".join(body[port.end():end - 1].split())
    return ports


def clocked_registers(text, clock):
    names = set()
    for match in re.finditer(rf"always_ff\s*@\(posedge\s+{clock}\)\s*begin\b", text):
        block = text[match.start():closing(text, match.start(), r"\bbegin\b", r"\bend\b")]
        names.update(re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=", block, re.M))
    return names


def checker(gate, ports, registers):
    started = f"formal_{gate}_started"
    lines = [
        f"    logic {started} = 1'b0;",
        "",
        f"    always_ff @(posedge {ports['clk']}) begin",
        f"      {started} <= 1'b1;",
        f"      if ({started} && !$past(({ports['enable']}) | ({ports['reset']}))) begin",
    ]
    for register in registers:
        lines.append(f"        {gate}_{register}: assert ({register} == $past({register}));")
    lines += ["      end", "    end", ""]
    return "\n".join(lines)


def insert_in_lanes(text, lines):
    start = re.search(r"begin\s*:\s*g_lane\b.*\n", text)
    end = re.compile(r"^  end\s*$", re.M).search(text, start.end())
    return text[:end.start()] + lines + text[end.start():]


def source_text(path, base):
    if base is None:
        return (ROOT / path).read_text()
    return subprocess.run(["git", "-C", str(ROOT), "show", f"{base}:{path}"], check=True,
                          capture_output=True, text=True).stdout


def prove(out, module, gate, path, extra, text):
    work = out / gate
    work.mkdir(parents=True, exist_ok=True)
    checked = work / f"{module}.sv"
    checked.write_text(text)
    files = [HERE / "clock_gate.sv", HERE / "fakeram7_256x256.sv"] + [ROOT / name for name in extra]
    files.append(checked)
    script = work / "hold.sby"
    script.write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {DEPTH}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang --top {module} " + " ".join(file.name for file in files),
        f"prep -flatten -top {module}",
        "setundef -undriven -anyseq",
        "",
        "[files]",
    ] + [str(file) for file in files]) + "\n")
    result = subprocess.run(["sby", "-f", "-d", str(work / "run"), str(script)],
                            capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    proved = (result.returncode == 0 and "DONE (PASS" in result.stdout
              and "successful proof by k-induction" in result.stdout)
    failed = sorted(set(re.findall(rf"Assert failed in {module}: .*?({gate}_\w+)", result.stdout)))
    return proved, failed


# Each event counter, with its gate taken as the enable of its registers:
# a clear leaves 0, a stall counter at all ones holds, and otherwise the
# count goes up by the event. low_full is asserted as well, since the
# saturation is decoded from it.
COUNTER_CHECK = """
    logic formal_started = 1'b0;

    always_ff @(posedge clk) begin
      formal_started <= 1'b1;
      if (!formal_started) begin
        assume (rst);
      end
      assume (!scan_en);
      if (formal_started) begin
        counter_low_full: assert (low_full == (low == 16'hFFFF));
        if ($past(rst) || $past(clear)) begin
          counter_cleared: assert ({high, low} == 32'd0);
        end else if (i >= FIRST_SATURATING && $past({high, low}) == 32'hFFFFFFFF) begin
          counter_holds: assert ({high, low} == 32'hFFFFFFFF);
        end else begin
          counter_counts: assert ({high, low} == $past({high, low}) + 32'($past(event_seen[i])));
        end
      end
    end
"""


def counters(out):
    path = "rtl/sed_regs.sv"
    text = (ROOT / path).read_text()
    ports = gate_ports(text, "u_gate")
    clocked = f"always_ff @(posedge {ports['gclk']}) begin"
    enabled = (f"always_ff @(posedge {ports['clk']}) "
               f"if (({ports['enable']}) | ({ports['reset']}) | ({ports['test_enable']})) begin")
    anchor = "    assign count[i] = {high, low};\n"
    if text.count(clocked) != 1 or text.count(anchor) != 1:
        print(f"FAIL counters: {path} has no single gated counter block to check")
        return False
    text = text.replace(clocked, enabled).replace(anchor, anchor + COUNTER_CHECK)
    work = out / "counters"
    work.mkdir(parents=True, exist_ok=True)
    checked = work / "sed_regs.sv"
    checked.write_text(text)
    files = [HERE / "clock_gate.sv", ROOT / "rtl/sync_2ff.sv", checked]
    script = work / "counters.sby"
    script.write_text("\n".join([
        "[options]", "mode prove", f"depth {DEPTH}", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        "read_slang --top sed_regs " + " ".join(file.name for file in files),
        "prep -flatten -top sed_regs",
        "setundef -undriven -anyseq", "",
        "[files]",
    ] + [str(file) for file in files]) + "\n")
    result = subprocess.run(["sby", "-f", "-d", str(work / "run"), str(script)],
                            capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    proved = (result.returncode == 0 and "DONE (PASS" in result.stdout
              and "successful proof by k-induction" in result.stdout)
    if proved:
        print(f"PASS counters: a clear leaves 0, INPUT_STALLS and OUTPUT_STALLS hold at all ones, "
              f"and every count otherwise follows its event (sed_regs, k-induction at depth {DEPTH})")
    else:
        failed = sorted(set(re.findall(r"Assert failed in sed_regs: (\S+)", result.stdout)))
        detail = f"assertions failed: {', '.join(failed)}" if failed else "no proof"
        print(f"FAIL counters: {detail} (log {work / 'sby.log'})")
    return proved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--base", help="check the ungated RTL of this revision")
    parser.add_argument("--enable", action="append", default=[], metavar="GATE=EXPRESSION",
                        help="check a trial enable in place of the gate's own")
    arguments = parser.parse_args()
    trials = dict(item.split("=", 1) for item in arguments.enable)
    out = pathlib.Path(arguments.out).absolute()
    failures = 0

    for module, (path, extra, gates) in GATES.items():
        current = (ROOT / path).read_text()
        for gate, registers in gates.items():
            ports = gate_ports(current, gate)
            clocked = clocked_registers(current, ports["gclk"])
            if clocked != set(registers):
                print(f"FAIL hold {gate}: its clock drives {sorted(clocked)}, "
                      f"the check lists {sorted(registers)}")
                failures += 1
                continue
            if gate in trials:
                ports["enable"] = trials.pop(gate)
            text = insert_in_lanes(source_text(path, arguments.base), checker(gate, ports, registers))
            proved, failed = prove(out, module, gate, path, extra, text)
            where = f"{module} at {arguments.base}" if arguments.base else f"{module}, gates open"
            if proved:
                print(f"PASS hold {gate}: {', '.join(registers)} keep their value in every lane "
                      f"while {ports['enable']} is low ({where}, k-induction at depth {DEPTH})")
            else:
                detail = f"assertions failed: {', '.join(failed)}" if failed else "no proof"
                print(f"FAIL hold {gate}: {detail} with enable {ports['enable']} "
                      f"({where}, log {out / gate / 'sby.log'})")
                failures += 1

    if trials:
        print(f"FAIL hold: no gate named {', '.join(trials)}")
        failures += 1
    if not counters(out):
        failures += 1
    print(f"{sum(len(gates) for _, _, gates in GATES.values()) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
