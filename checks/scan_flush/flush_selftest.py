# Scan flush self-test
import os
import re
import subprocess
import sys

import netlist

CASE_TIMEOUT_S = 1800
ECO_REGISTERS = ("parsed_ptp_udp_reg",)


def flop_pin(module, name, pin):
    """Instance of a flop by its traced name, with the text span of one of its pin connections."""
    for instance in module.instances:
        if instance.name.lstrip("\\") == name:
            return instance, instance.pin_spans[pin]
    raise netlist.NetlistError(f"flop {name} not found")


def broken_copies(text, module, chains, folder):
    """Copies of the slice netlist, each with one fault in its chains, and what the check must say."""
    cases = []

    # Cut the link into the middle flop of chain 1
    chain = chains[1]
    instance, span = flop_pin(module, chain.flops[chain.length // 2], "SI")
    path = os.path.join(folder, "cut.v")
    netlist.write_edited(text, path, [(instance.span[0], instance.span[0], "wire scan_flush_cut;\n "),
                                      (span[0], span[1], "scan_flush_cut")])
    cases.append(("one link of chain 1 cut", path, r"chain 1: ends after \d+ flops"))

    # Swap the links into two flops a third of chain 2 apart
    chain = chains[2]
    _, first_span = flop_pin(module, chain.flops[chain.length // 3], "SI")
    _, second_span = flop_pin(module, chain.flops[2 * chain.length // 3], "SI")
    path = os.path.join(folder, "swap.v")
    netlist.write_edited(text, path, [(first_span[0], first_span[1], text[second_span[0]:second_span[1]]),
                                      (second_span[0], second_span[1], text[first_span[0]:first_span[1]])])
    cases.append(("two links of chain 2 swapped", path, r"scan flops are on no chain"))

    # Hold the scan enable of one flop of chain 3 low, which the simulation must show as well
    chain = chains[3]
    _, span = flop_pin(module, chain.flops[chain.length // 2], "SE")
    path = os.path.join(folder, "enable.v")
    netlist.write_edited(text, path, [(span[0], span[1], "1'b0")])
    cases.append(("scan enable of one flop of chain 3 held low", path, r"chain 3: \d+ of \d+ bits wrong"))

    # Take the late change's register off its chain again, as the ECO first left it
    for instance in module.instances:
        if instance.name.lstrip("\\") not in ECO_REGISTERS:
            continue
        scan_in = instance.pin_spans["SI"]
        output = text[slice(*instance.pin_spans["QN"])].strip()
        successors = [other for other in module.instances
                      if "SI" in other.pin_spans and text[slice(*other.pin_spans["SI"])].strip() == output]
        if len(successors) != 1:
            raise netlist.NetlistError(f"{instance.name} feeds {len(successors)} scan inputs, not one")
        edits = sorted([(scan_in[0], scan_in[1], "1'b0"), (*instance.pin_spans["SE"], "1'b0"),
                        (*successors[0].pin_spans["SI"], text[slice(*scan_in)])])
        path = os.path.join(folder, "eco_register.v")
        netlist.write_edited(text, path, edits)
        cases.append((f"{instance.name.lstrip(chr(92))} taken off its chain", path, r"scan flops are on no chain"))

    cases.append(("netlist missing", os.path.join(folder, "missing.v"), r"check could not run: .*does not exist"))
    return cases


def run(args, log, flush):
    folder = os.path.abspath(args.build or os.path.join("build", "checks", "scan_flush", "selftest"))
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_flush.py")
    try:
        models = netlist.build_cell_models(os.path.join("build", "checks", "cells"), log)
        texts, modules, cells = netlist.read_level([args.slice_netlist],
                                                   [models, *netlist.CLOCK_GATE_MODELS, *netlist.MACRO_MODELS], log)
        _, chains, _, _, errors, conflicts = flush.check_structure("slice", modules, cells)
        if errors or len(chains) < 4:
            raise netlist.NetlistError("the unbroken slice netlist must trace four chains: " + "; ".join(errors[:2]))
        for conflict in conflicts:
            log(f"selftest: the unbroken netlist fails already ({conflict}), so each case must show its own message")
        cases = broken_copies(texts[args.slice_netlist], modules[flush.SLICE_MODULE], chains, folder)
    except Exception as error:
        print(f"SCAN FLUSH SELFTEST FAIL: broken copies could not be made: {error}", flush=True)
        return 1

    # Run the check on each copy, which must fail with its own message
    missed = []
    for title, path, expected in cases:
        log(f"selftest: {title} ({os.path.basename(path)})")
        command = [sys.executable, script, "--level", "slice", "--slice-netlist", path,
                   "--build", os.path.join(folder, os.path.splitext(os.path.basename(path))[0])]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=CASE_TIMEOUT_S)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output, code = "time-out", None
        summary = next((line for line in output.splitlines() if line.startswith("SCAN FLUSH ")), "no summary line")
        log(f"selftest:   {summary}")
        for line in output.splitlines():
            if re.search(expected, line) and line != summary:
                log(f"selftest:   {line.split('] ', 1)[-1]}")
                break
        if code != 1 or not summary.startswith("SCAN FLUSH FAIL") or not re.search(expected, output):
            missed.append(title)
            log(f"selftest:   expected a failure matching '{expected}'")
    if missed:
        print(f"SCAN FLUSH SELFTEST FAIL: {len(missed)} of {len(cases)} broken netlists were not caught "
              f"({'; '.join(missed)})", flush=True)
        return 1
    print(f"SCAN FLUSH SELFTEST PASS: {len(cases)} of {len(cases)} broken netlists failed with the expected "
          f"message", flush=True)
    return 0
