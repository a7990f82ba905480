#!/usr/bin/env python3
"""Fit the wire resistance and capacitance per micron of each routing layer to an extraction.

Reads a routed DEF (the wires of every net) and the SPEF that sign-off's extraction wrote
from the same database, and fits, by least squares over the nets:
  - each net's total capacitance (ground and coupling, as the timer lumps them) against its
    wire length on each layer, and
  - the sum of its resistors, less its via cuts at the extraction's cut resistance, against
    the same lengths,
for signal nets per layer, and for signal and clock nets as a whole. Writes a Tcl file of
set_layer_rc commands for the estimates from the global route, with the whole-net figures as
comments, and prints each fit's residual, so that the fit can be judged before it is used.

usage: rc_fit.py ROUTED.def SIGNOFF.spef OUT.tcl [--cut V1=17.2 ...] [--min-length 20]
       rc_fit.py scale BASE_RC EST_TSV SIGNOFF.spef OUT.tcl [--min-cap 5]
"""

import argparse
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def parse_def(path):
    """Per net: use, length (um) on each layer, via count per cut layer."""
    nets = {}
    units = None
    via_cut = {}
    section = None
    current = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
                continue
            if stripped.startswith("VIAS "):
                section = "vias"
                continue
            if stripped.startswith("END VIAS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                break
            if section == "vias" and stripped.startswith("- "):
                name = stripped.split()[1]
                found = re.search(r"\+ LAYERS \S+ (V\d) \S+", stripped)
                if found:
                    via_cut[name] = found.group(1)
                else:
                    cuts = set(re.findall(r"\+ RECT (V\d) ", stripped))
                    if len(cuts) == 1:
                        via_cut[name] = cuts.pop()
                continue
            if section != "nets":
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = {"use": None, "length": dict.fromkeys(LAYERS, 0.0), "vias": {}}
                nets[name] = current
                layer = None
            if current is None:
                continue
            found = re.search(r"\+ USE (\S+)", stripped)
            if found:
                current["use"] = found.group(1)
            tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token in ("RECT", "VIRTUAL") and index + 1 < len(tokens) and tokens[index + 1] == "(":
                    # a patch (RECT, relative to the last point) adds no length; a virtual
                    # wire jumps to a new point without metal
                    close = tokens.index(")", index + 1)
                    if token == "VIRTUAL":
                        values = tokens[index + 2:close]
                        last = (last[0] if values[0] == "*" else float(values[0]),
                                last[1] if values[1] == "*" else float(values[1]))
                    index = close + 1
                    continue
                if token == "MASK":
                    index += 2
                    continue
                if token == "(" and layer is not None:
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    if last is not None and layer in current["length"]:
                        current["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    index = close + 1
                    continue
                if layer is not None and last is not None and re.fullmatch(r"[A-Za-z][\w]*", token) \
                        and token not in ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK", "RECT", "VIRTUAL"):
                    cut = via_cut.get(token)
                    if cut is None:
                        found = re.fullmatch(r"VIA(\d)(\d)\w*", token)
                        cut = f"V{found.group(1)}" if found else None
                    if cut is None:
                        sys.exit(f"rc_fit: via {token} of net {name} has no known cut layer")
                    current["vias"][cut] = current["vias"].get(cut, 0) + 1
                index += 1
            if stripped.endswith(";"):
                current = None
                layer = None
    if units is None:
        sys.exit("rc_fit: no UNITS DISTANCE MICRONS in the DEF")
    return nets


def parse_spef(path):
    """Per net name: total capacitance (fF) and the sum of its resistors (ohm)."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                current = {"cap": float(total) * cap_scale, "res": 0.0}
                nets[name] = current
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "map" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "res" and current is not None and line.strip():
                current["res"] += float(line.split()[3]) * res_scale
    if cap_scale is None or res_scale is None:
        sys.exit("rc_fit: the SPEF gives no *C_UNIT or *R_UNIT")
    return nets


def fit(rows, targets, labels):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < len(labels):
        sys.exit(f"rc_fit: the nets do not determine {labels} (rank {rank})")
    predicted = matrix @ solution
    error = numpy.abs(predicted - vector) / numpy.maximum(vector, 1e-9)
    return solution, float(numpy.median(error)), float(numpy.percentile(error, 90))


def scale_main(argv):
    """rc_fit.py scale BASE_RC EST_TSV SPEF OUT: scale a per-layer file to the extraction.

    EST_TSV holds each signal net's wire capacitance as the global route's estimate gave it
    with BASE_RC loaded (flow/top/rc_scale.tcl), for the netlist that SPEF extracts. The
    factor is the extraction's total capacitance over the estimate's, summed over the nets
    whose estimate is MIN_CAP fF or more. Both resistance and capacitance take it, since the
    per-micron figures already agree and the rest is the detailed route's extra length.
    """
    parser = argparse.ArgumentParser(prog="rc_fit.py scale")
    parser.add_argument("base")
    parser.add_argument("estimate")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--min-cap", type=float, default=5.0)
    parser.add_argument("--source", default="")
    args = parser.parse_args(argv)
    base = []
    with open(args.base) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$", line)
            if found:
                base.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if not base:
        sys.exit(f"rc_fit: no set_layer_rc line in {args.base}")
    estimate = {}
    with open(args.estimate) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"rc_fit: {args.estimate} line {number} is not name and capacitance")
            estimate[fields[0]] = float(fields[1])
    # the SPEF escapes brackets and dots in names; compare both sides without the escapes
    extracted = {name.replace("\\", ""): value for name, value in parse_spef(args.spef).items()}
    est_sum = ext_sum = 0.0
    ratios = []
    missing = 0
    for name, cap in estimate.items():
        if cap < args.min_cap:
            continue
        key = name.replace("\\", "")
        if key not in extracted:
            missing += 1
            continue
        est_sum += cap
        ext_sum += extracted[key]["cap"]
        ratios.append(extracted[key]["cap"] / cap)
    if len(ratios) < 100:
        sys.exit(f"rc_fit: only {len(ratios)} nets of {args.min_cap:g} fF or more in both files")
    factor = ext_sum / est_sum
    median = float(numpy.median(ratios))
    print(f"rc_fit: {len(ratios)} nets of {args.min_cap:g} fF or more ({missing} not in the SPEF): "
          f"extraction over estimate {factor:.3f} in sum, {median:.3f} at the median")
    lines = [
        "# Wire resistance and capacitance per micron of each layer for the top's estimates from the",
        "# global route: each layer's figures fitted to sign-off's extraction per micron of the",
        f"# detailed route, times {factor:.3f}, the extraction's capacitance over the global route's",
        f"# estimate on {len(ratios)} signal nets of {args.min_cap:g} fF or more (median ratio {median:.3f}).",
        f"# Generated by flow/top/rc_fit.py scale{' from ' + args.source if args.source else ''}; do not edit.",
        "# The commands take the Liberty units, kohm and fF per um.",
    ]
    for layer, res, cap in base:
        lines.append(f"# {layer}: {res * 1e3:.2f} to {res * 1e3 * factor:.2f} ohm/um, {cap:.4f} to {cap * factor:.4f} fF/um")
        lines.append(f"set_layer_rc -layer {layer} -resistance {res * factor:.6e} -capacitance {cap * factor:.6e}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"rc_fit: wrote {args.out}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "scale":
        scale_main(sys.argv[2:])
        return
    parser = argparse.ArgumentParser(prog="rc_fit.py")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--cut", action="append", default=[], metavar="VN=OHMS",
                        help="resistance of one cut of a via layer, as the extraction sets it")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="um of wire below which a net is left out of the fits")
    parser.add_argument("--source", default="", help="the run that the files come from, for the header")
    args = parser.parse_args()
    cuts = {}
    for entry in args.cut:
        name, value = entry.split("=")
        cuts[name] = float(value)

    routes = parse_def(args.def_file)
    extracted = parse_spef(args.spef)

    def escaped(name):
        return name if name in extracted else name.replace("\\", "")

    groups = {"SIGNAL": [], "CLOCK": []}
    missing = 0
    for name, route in routes.items():
        use = route["use"] or "SIGNAL"
        if use not in groups:
            continue
        length = sum(route["length"].values())
        if length < args.min_length:
            continue
        key = escaped(name)
        if key not in extracted:
            missing += 1
            continue
        via_res = 0.0
        for cut, count in route["vias"].items():
            if cut not in cuts:
                sys.exit(f"rc_fit: no --cut resistance for {cut}, used by net {name}")
            via_res += cuts[cut] * count
        groups[use].append((route["length"], length, extracted[key]["cap"],
                            max(extracted[key]["res"] - via_res, 0.0)))
    if missing:
        print(f"rc_fit: {missing} routed nets of {args.min_length} um or more are not in the SPEF")
    signal = groups["SIGNAL"]
    if len(signal) < 100:
        sys.exit(f"rc_fit: only {len(signal)} signal nets to fit")

    # per layer, signal nets; layers that carry too little wire keep no fit of their own
    totals = {layer: sum(entry[0][layer] for entry in signal) for layer in LAYERS}
    used = [layer for layer in LAYERS if totals[layer] > 0.01 * sum(totals.values())]
    rows = [[entry[0][layer] for layer in used] for entry in signal]
    caps, cap_median, cap_p90 = fit(rows, [entry[2] for entry in signal], used)
    ress, res_median, res_p90 = fit(rows, [entry[3] for entry in signal], used)
    for layer, cap, res in zip(used, caps, ress):
        if cap <= 0 or res <= 0:
            sys.exit(f"rc_fit: the fit gives {layer} {res:.2f} ohm/um and {cap:.4f} fF/um")

    lines = [
        "# Wire resistance and capacitance per micron of each layer for the top's estimates from the",
        "# global route, fitted to sign-off's extraction.",
        f"# Generated by flow/top/rc_fit.py{' from ' + args.source if args.source else ''}; do not edit.",
        f"# signal nets of {args.min_length:g} um or more: {len(signal)}; per-layer fit, median and 90th",
        f"# percentile error of a net's total: capacitance {100 * cap_median:.1f}% and {100 * cap_p90:.1f}%,",
        f"# resistance {100 * res_median:.1f}% and {100 * res_p90:.1f}%",
        "# The commands take the Liberty units, kohm and fF per um; the comments give ohm.",
    ]
    print(f"rc_fit: {len(signal)} signal nets, capacitance error median {100 * cap_median:.1f}%, "
          f"90th percentile {100 * cap_p90:.1f}%; resistance {100 * res_median:.1f}% and {100 * res_p90:.1f}%")
    for layer, cap, res in zip(used, caps, ress):
        share = 100 * totals[layer] / sum(totals.values())
        print(f"rc_fit: {layer} {res:.2f} ohm/um, {cap:.4f} fF/um, {share:.1f}% of the signal wire")
        lines.append(f"# {layer}: {res:.2f} ohm/um, {cap:.4f} fF/um, {share:.1f}% of the signal wire")
        lines.append(f"set_layer_rc -layer {layer} -resistance {res / 1e3:.6e} -capacitance {cap:.6e}")

    # Whole nets, reported only. The placement estimate (set_wire_rc) counts a net's Steiner
    # length, shorter than its route, and the platform's figures make up for that: with the
    # whole-net fit in their place, run top_38's route read setup -22.9 ps at SS against
    # -74.5 ps with the platform's and sign-off's -159.8 ps. The global route's estimate counts
    # the routed length on each layer, and takes the per-layer fit.
    for use in ("SIGNAL", "CLOCK"):
        entries = groups[use]
        if len(entries) < 20:
            sys.exit(f"rc_fit: only {len(entries)} {use.lower()} nets to fit")
        rows = [[entry[1]] for entry in entries]
        (cap,), cap_median, cap_p90 = fit(rows, [entry[2] for entry in entries], ["length"])
        (res,), res_median, res_p90 = fit(rows, [entry[3] for entry in entries], ["length"])
        print(f"rc_fit: {use.lower()} nets as a whole ({len(entries)}): {res:.2f} ohm/um, {cap:.4f} fF/um, "
              f"capacitance error median {100 * cap_median:.1f}%, resistance {100 * res_median:.1f}%")
        lines.append(f"# {use.lower()} nets as a whole ({len(entries)}): {res:.2f} ohm/um, {cap:.4f} fF/um; "
                     f"median error {100 * cap_median:.1f}% and {100 * res_median:.1f}% (not applied)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"rc_fit: wrote {args.out}")


if __name__ == "__main__":
    main()
