"""Layout figures against their targets; each check exits 1 on a miss or on input it can't read."""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, title, path):
        self.path = Path(path)
        self.lines = [title, ""]
        self.failures = []

    def add(self, line=""):
        self.lines.append(line)

    def table(self, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append("")

    def fail(self, reason):
        self.failures.append(reason)

    def finish(self):
        if self.failures:
            self.lines.append("")
            self.lines.extend(f"miss: {reason}" for reason in self.failures)
            self.lines.append("FAIL")
        else:
            self.lines.append("PASS")
        text = "\n".join(self.lines) + "\n"
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text(text)
        sys.stdout.write(text)
        return 1 if self.failures else 0


def verdict(passed):
    return "PASS" if passed else "FAIL"


def read_lines(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{what} {path} does not exist")
    lines = [line.rstrip("\n") for line in path.read_text().splitlines()]
    if not any(line.strip() and not line.startswith("#") for line in lines):
        raise Unreadable(f"{what} {path} is empty")
    return lines


def read_figures(path):
    figures = {}
    for line in read_lines(path, "figures"):
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    return figures


def number(figures, key, path):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        raise Unreadable(f"{path} has no figure {key}")


# cells

def cell_levels(args):
    levels = []
    for name, path in (("partition", args.partition), ("top", args.top)):
        if path:
            figures = read_figures(path)
            cells = number(figures, "cells_count", path)
            area = number(figures, "cells_area_um2", path)
            if cells <= 0 or area <= 0:
                raise Unreadable(f"{path} counts no standard cells")
            levels.append((f"{name} {figures.get('design', '?')}", figures, path))
    if not levels:
        raise Unreadable("no figures given")
    return levels


def counted_cells_note(report):
    report.add("Counted: every standard cell, ties and buffers included. Left out: fill (FILLER*), decap (DECAP*),")
    report.add("taps (LEF class CORE WELLTAP), SRAM macros and, at the top, the partition instances.")
    report.add("")


def hold_buffers(args):
    report = Report("Hold buffers, share of the standard-cell area", args.report)
    limit = args.limit
    try:
        levels = cell_levels(args)
        rows = []
        totals = {}
        for label, figures, path in levels:
            hold = number(figures, "hold_buffers_area_um2", path)
            count = int(number(figures, "hold_buffers_count", path))
            area = number(figures, "cells_area_um2", path)
            share = 100.0 * hold / area
            rows.append([label, count, f"{hold:.1f}", f"{area:.1f}", f"{share:.2f}", f"< {limit:g}", verdict(share < limit)])
            if share >= limit:
                report.fail(f"{label}: hold buffers are {share:.2f}% of the cell area")
            if not count:
                report.fail(f"{label}: no cell is named hold<N>, so hold repair either added none or named them otherwise")
            totals[label.split()[0]] = (count, hold, area)
        if args.partition and args.top:
            bank_count, bank_hold, bank_area = totals["partition"]
            top_count, top_hold, top_area = totals["top"]
            hold = top_hold + args.instances * bank_hold
            area = top_area + args.instances * bank_area
            share = 100.0 * hold / area
            rows.append([f"flat, top and {args.instances} partitions", top_count + args.instances * bank_count,
                         f"{hold:.1f}", f"{area:.1f}", f"{share:.2f}", f"< {limit:g}", verdict(share < limit)])
            if share >= limit:
                report.fail(f"flat: hold buffers are {share:.2f}% of the cell area")
        report.table(["level", "buffers", "area um2", "cell area um2", "share %", "limit %", "result"], rows)
        report.add("Hold buffers are the cells that hold repair inserts, named hold<N>.")
        counted_cells_note(report)
        for label, figures, path in levels:
            report.add(f"{label}: {figures.get('layout', path)}")
    except Unreadable as error:
        report.fail(str(error))
    return report.finish()


def slvt(args):
    report = Report("SLVT share of the standard cells", args.report)
    limit = args.limit
    try:
        levels = cell_levels(args)
        rows = []
        for label, figures, path in levels:
            cells = number(figures, "cells_count", path)
            counts = {flavour: number(figures, f"{flavour}_count", path) for flavour in ("slvt", "lvt", "rvt", "unknown_flavour")}
            share = 100.0 * counts["slvt"] / cells
            rows.append([label, int(cells), int(counts["slvt"]), int(counts["lvt"]), int(counts["rvt"]),
                         f"{share:.2f}", f"<= {limit:g}", verdict(share <= limit)])
            if share > limit:
                report.fail(f"{label}: {share:.2f}% of the cells are SLVT")
            if counts["unknown_flavour"]:
                report.fail(f"{label}: {int(counts['unknown_flavour'])} cells have no flavour suffix "
                            f"({figures.get('unknown_flavour_masters', '')})")
        report.table(["level", "cells", "SLVT", "LVT", "RVT", "SLVT %", "limit %", "result"], rows)
        report.add("The flavour is the suffix of the cell name: _SL SLVT, _L LVT, _R RVT.")
        counted_cells_note(report)
        for label, figures, path in levels:
            report.add(f"{label}: {figures.get('layout', path)}")
    except Unreadable as error:
        report.fail(str(error))
    return report.finish()


def utilization_of(figures, path):
    used = sum(number(figures, f"{kind}_area_um2", path) for kind in ("cells", "taps", "macros"))
    core = number(figures, "core_area_um2", path)
    if core <= 0:
        raise Unreadable(f"{path} has no core area")
    return 100.0 * used / core


def utilization(args):
    report = Report(f"Utilization of {args.level}", args.report)
    try:
        final = read_figures(args.final)
        floorplan = read_figures(args.floorplan)
        final_pct = utilization_of(final, args.final)
        floorplan_pct = utilization_of(floorplan, args.floorplan)
        rows = []
        for stage, figures, path, pct in (("floorplan", floorplan, args.floorplan, floorplan_pct),
                                          ("final", final, args.final, final_pct)):
            cells = number(figures, "cells_area_um2", path)
            taps = number(figures, "taps_area_um2", path)
            row_area = number(figures, "row_area_um2", path)
            rows.append([stage, f"{number(figures, 'core_area_um2', path):.1f}", f"{cells:.1f}", f"{taps:.1f}",
                         f"{number(figures, 'macros_area_um2', path):.1f}", f"{pct:.1f}",
                         f"{100.0 * (cells + taps) / row_area:.1f}" if row_area > 0 else "no rows"])
            if figures.get("core_from") == "rows":
                report.add(f"The {stage} layout is a DEF, which holds no core box, so its core is the extent of its rows.")
            elif figures.get("core_from") == "setting":
                report.add(f"The {stage} layout is a DEF, which holds no core box, so its core is the flow's CORE_AREA.")
        report.table(["stage", "core um2", "cells um2", "taps um2", "macros um2", "utilization %", "rows filled %"], rows)
        if args.target is None:
            report.add(f"No utilization target is set for {args.level}: its outline follows from what it holds.")
            report.add(f"Final utilization {final_pct:.1f}%, {final_pct - floorplan_pct:+.1f} points against the floorplan.")
        else:
            low, high = args.target - args.tolerance, args.target + args.tolerance
            met = low <= floorplan_pct <= high
            report.add(f"Floorplan target {args.target:g}%, held to {low:g} to {high:g}% at the floorplan stage "
                       f"(taps and port buffers come after the outline is sized): {floorplan_pct:.1f}%, {verdict(met)}.")
            report.add(f"Final utilization {final_pct:.1f}%, {final_pct - floorplan_pct:+.1f} points from repair, the tree and hold buffers.")
            if not met:
                report.fail(f"{floorplan_pct:.1f}% at the floorplan, target {args.target:g}% +- {args.tolerance:g}")
        report.add("Utilization counts cells, taps and macros over the core, fill and decap left out. The rows")
        report.add("filled are the standard cells and taps over the area of the placement rows.")
        report.add(f"floorplan: {floorplan.get('layout', args.floorplan)}")
        report.add(f"final: {final.get('layout', args.final)}")
    except Unreadable as error:
        report.fail(str(error))
    return report.finish()


# pins

def read_order(path):
    names = [line.strip() for line in read_lines(path, "pin order") if line.strip() and not line.lstrip().startswith("#")]
    groups = []
    for line in read_lines(path, "pin order"):
        if line.startswith("#"):
            groups.append([line[1:].strip(), []])
        elif line.strip():
            if not groups:
                groups.append(["", []])
            groups[-1][1].append(line.strip())
    return names, groups


def read_pins(path):
    die = None
    pins = {}
    for line in read_lines(path, "pins"):
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "pin":
            if fields[2] == "none":
                pins.setdefault(fields[1], [])
            else:
                pins.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4]), float(fields[5])))
    if die is None or not pins:
        raise Unreadable(f"{path} has no die or no pins")
    return die, pins


def expand_bits(text):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    return [text]


def doc_rows(path):
    """Rows of the order table: first and last position, first and last pin, count."""
    lines = read_lines(path, "pin order document")
    rows = []
    current = None
    for line in lines:
        match = re.match(r"^(\d+)-(\d+)\s+(.*\S)\s+(\d+)\s*$", line)
        if match:
            current = {"first": int(match.group(1)), "last": int(match.group(2)), "count": int(match.group(4)),
                       "text": match.group(3)}
            rows.append(current)
        elif current is not None and line.startswith(" ") and line.strip() and not line.startswith("="):
            current["text"] += " " + line.strip()
        elif line.startswith("="):
            current = None
    for row in rows:
        names = re.findall(r"``([^`]+)``", row["text"])
        if not names:
            raise Unreadable(f"{path}: no pins named in the row of positions {row['first']}-{row['last']}")
        row["first_pin"] = expand_bits(names[0])[0]
        row["last_pin"] = expand_bits(names[-1])[-1]
    clock = re.search(r"``clk`` is position (\d+), with (\d+) pins to its west and (\d+) to its east", "\n".join(lines))
    if not rows or not clock:
        raise Unreadable(f"{path}: no order table or no clock position")
    return rows, [int(value) for value in clock.groups()]


def pin_order(args):
    report = Report(f"Pin order of {args.level}", args.report)
    try:
        order, groups = read_order(args.order)
        die, pins = read_pins(args.pins)
        repeated = sorted({name for name in order if order.count(name) > 1})
        if repeated:
            report.fail(f"the written order names {len(repeated)} pins twice: {' '.join(repeated[:5])}")
        unlisted = sorted(set(pins) - set(order))
        missing = sorted(set(order) - set(pins))
        if unlisted:
            report.fail(f"{len(unlisted)} ports are not in the written order: {' '.join(unlisted[:5])}")
        if missing:
            report.fail(f"{len(missing)} pins of the written order are not ports: {' '.join(missing[:5])}")

        west, south, east, north = die
        shapes = {name: boxes for name, boxes in pins.items() if name in order}
        unplaced = [name for name, boxes in shapes.items() if not boxes]
        several = [name for name, boxes in shapes.items() if len(boxes) > 1]
        off_edge = [name for name, boxes in shapes.items() if boxes and any(abs(box[3] - north) > 0.001 for box in boxes)]
        wrong_layer = [name for name, boxes in shapes.items() if boxes and any(box[0] != args.layer for box in boxes)]
        for names, what in ((unplaced, "have no pin shape"), (several, "have more than one shape"),
                            (off_edge, "are not on the north edge"), (wrong_layer, f"are not on {args.layer}")):
            if names:
                report.fail(f"{len(names)} ports {what}: {' '.join(sorted(names)[:5])}")

        placed = [name for name in order if shapes.get(name)]
        positions = [shapes[name][0][1] for name in placed]
        swapped = [(placed[index], placed[index + 1]) for index in range(len(placed) - 1)
                   if positions[index + 1] <= positions[index]]
        if swapped:
            report.fail(f"{len(swapped)} neighbours of the written order are not west to east, first "
                        + ", ".join(f"{a} {b}" for a, b in swapped[:3]))

        middle = (west + east) / 2
        clock_offset = None
        if shapes.get(args.clock):
            clock_offset = shapes[args.clock][0][1] - middle
            if abs(clock_offset) > args.track + 1e-6:
                report.fail(f"{args.clock} is {clock_offset:+.3f} um from the middle of the north edge")
        else:
            report.fail(f"{args.clock} has no pin")
        clock_position = order.index(args.clock) + 1 if args.clock in order else 0

        report.table(["item", "figure", "target", "result"], [
            ["ports", len(pins), f"{len(order)} written", verdict(not unlisted and not missing)],
            ["on the north edge", len(shapes) - len(off_edge) - len(unplaced), len(order), verdict(not off_edge and not unplaced)],
            ["on " + args.layer, len(shapes) - len(wrong_layer) - len(unplaced), len(order), verdict(not wrong_layer)],
            ["neighbours out of order", len(swapped), 0, verdict(not swapped)],
            [f"{args.clock} from the middle (um)", "none" if clock_offset is None else f"{clock_offset:+.3f}",
             f"within {args.track:g}", verdict(clock_offset is not None and abs(clock_offset) <= args.track + 1e-6)],
            [f"{args.clock} position from the west", clock_position, "", ""],
        ])

        if args.doc:
            rows, (doc_clock, doc_west, doc_east) = doc_rows(args.doc)
            named = [group for group in groups if group[1]]
            mismatches = []
            if len(rows) != len(named):
                mismatches.append(f"{len(rows)} rows in the document, {len(named)} groups in the list")
            position = 1
            for row, (title, names) in zip(rows, named):
                expected = (position, position + len(names) - 1, len(names), names[0], names[-1])
                found = (row["first"], row["last"], row["count"], row["first_pin"], row["last_pin"])
                if expected != found:
                    mismatches.append(f"group '{title}': list gives {expected}, document {found}")
                position += len(names)
            if (doc_clock, doc_west, doc_east) != (clock_position, clock_position - 1, len(order) - clock_position):
                mismatches.append(f"document puts {args.clock} at {doc_clock} with {doc_west} west and {doc_east} east, "
                                  f"list at {clock_position} with {clock_position - 1} and {len(order) - clock_position}")
            report.add(f"Document table against the list: {len(rows)} rows, {len(mismatches)} differences, "
                       f"{verdict(not mismatches)}.")
            for mismatch in mismatches[:10]:
                report.add(f"  {mismatch}")
            for mismatch in mismatches:
                report.fail(f"pin order document: {mismatch}")
        report.add(f"written order: {args.order}")
        report.add(f"pins: {args.pins}")
    except Unreadable as error:
        report.fail(str(error))
    return report.finish()


# clocks

def read_arrivals(path):
    arrivals = []
    for line in read_lines(path, "clock arrivals"):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise Unreadable(f"{path}: line '{line}' does not read")
        corner, level, kind, pin = fields[:4]
        arrivals.append((corner, level, kind, pin, float(fields[4]), float(fields[5])))
    return arrivals


def spread(entries):
    times = [entry[4] for entry in entries]
    return min(times), max(times)


def clock_tree(args):
    report = Report(f"Clock insertion delay and skew of {args.clock}, flat across both levels", args.report)
    try:
        arrivals = read_arrivals(args.arrivals)
        corners = sorted({entry[0] for entry in arrivals}, key=lambda corner: (corner != "slow", corner))
        levels = ["top"] + args.banks
        rows = []
        skew_rows = []
        for corner in corners:
            at_corner = [entry for entry in arrivals if entry[0] == corner]
            for level in levels:
                if not any(entry[1] == level for entry in at_corner):
                    report.fail(f"{corner}: no sink of {args.clock} found in {level}")
            worst = max(at_corner, key=lambda entry: entry[4])
            late = max(entry[5] for entry in at_corner)
            low, high = spread(at_corner)
            flops_low, flops_high = spread([entry for entry in at_corner if entry[2] == "register"])
            srams = [entry for entry in at_corner if entry[2] == "sram"]
            rows.append([corner, len(at_corner), len(srams), f"{high:.1f}", f"{late:.1f}", f"<= {args.insertion:g}",
                         verdict(high <= args.insertion)])
            if high > args.insertion:
                report.fail(f"{corner}: insertion delay {high:.1f} ps at {worst[3]}")
            for level in levels:
                members = [entry for entry in at_corner if entry[1] == level]
                if not members:
                    continue
                level_low, level_high = spread(members)
                skew = level_high - level_low
                registers = [entry for entry in members if entry[2] == "register"]
                register_low, register_high = spread(registers) if registers else (0.0, 0.0)
                label = "top alone" if level == "top" else level
                skew_rows.append([corner, label, len(members), f"{level_low:.1f}", f"{level_high:.1f}", f"{skew:.1f}",
                                  f"{register_high - register_low:.1f}", f"<= {args.skew:g}",
                                  verdict(skew <= args.skew) if level != "top" else "info"])
                if level != "top" and skew > args.skew:
                    report.fail(f"{corner}: skew {skew:.1f} ps in {level}")
            skew = high - low
            skew_rows.append([corner, "flat, all levels", len(at_corner), f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}",
                              f"{flops_high - flops_low:.1f}", f"<= {args.skew:g}", verdict(skew <= args.skew)])
            if skew > args.skew:
                report.fail(f"{corner}: flat skew {skew:.1f} ps")
        report.add(f"Insertion delay from the clk port to every flop and SRAM clock pin:")
        report.table(["corner", "sinks", "SRAM pins", "insertion ps", "late ps", "limit ps", "result"], rows)
        report.add("Skew, latest less earliest arrival:")
        report.table(["corner", "group", "sinks", "earliest ps", "latest ps", "skew ps", "flops only ps", "limit ps", "result"],
                     skew_rows)
        report.add("Arrivals are the mean of the early and late arrival (the derates cancel); 'late' is the derated latest.")
        report.add("Clock gates are no sinks. The SRAM clock pins count, since they may arrive early within the window.")
        report.add(f"arrivals: {args.arrivals}")
    except Unreadable as error:
        report.fail(str(error))
    return report.finish()


def transition_limits(paths):
    limits = []
    for path in paths:
        for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            if "set_max_transition" not in code:
                continue
            words = code.split()
            words = words[words.index("set_max_transition") + 1:]
            values = [word for word in words if not word.startswith("-") and not word.startswith("[")]
            try:
                value = float(values[0])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{line_number}: the limit of '{line.strip()}' does not read")
            if "-data_path" in words and "-clock_path" not in words:
                continue
            limits.append((value, f"{path}:{line_number}"))
    return limits


def clock_slew(args):
    report = Report("Clock-path slew against the constraints' transition limit", args.report)
    try:
        limits = transition_limits(args.constraints)
        report.add(f"constraints read: {' '.join(args.constraints)}")
        if not limits:
            report.add("The constraints set no set_max_transition on clock paths, so no clock slew is measured")
            report.add("here. Liberty's limits and the clock-pin slew at typical are the sign-off command's.")
        else:
            limit, where = min(limits)
            report.add(f"limit {limit:g} ps ({where})")
            rows = []
            for path in args.slews:
                entries = []
                for line in read_lines(path, "clock slews"):
                    if line.startswith("#"):
                        continue
                    fields = line.split()
                    if len(fields) != 5:
                        raise Unreadable(f"{path}: line '{line}' does not read")
                    entries.append((fields[0], fields[1], fields[2], max(float(fields[3]), float(fields[4]))))
                mode = Path(path).stem
                for corner in sorted({entry[0] for entry in entries}):
                    at_corner = [entry for entry in entries if entry[0] == corner]
                    worst = max(at_corner, key=lambda entry: entry[3])
                    over = [entry for entry in at_corner if entry[3] > limit]
                    rows.append([mode, corner, len(at_corner), f"{worst[3]:.1f}", worst[2], len(over), verdict(not over)])
                    if over:
                        report.fail(f"{mode} {corner}: {len(over)} clock pins above {limit:g} ps, worst {worst[3]:.1f} ps at {worst[2]}")
            report.table(["mode", "corner", "pins", "worst ps", "at", "over limit", "result"], rows)
    except Unreadable as error:
        report.fail(str(error))
    return report.finish()


# flat timing

def flat_timing(args):
    report = Report("Flat timing of both levels", args.report)
    try:
        rows = []
        notes = []
        for path in args.summaries:
            figures = {}
            slacks = []
            for line in read_lines(path, "timing summary"):
                fields = line.split()
                if fields[0] == "slack":
                    if len(fields) != 7:
                        raise Unreadable(f"{path}: line '{line}' does not read")
                    slacks.append((fields[1], fields[2], float(fields[4]), float(fields[6])))
                else:
                    figures[fields[0]] = fields[1:]
            if len(slacks) != 3 or "mode" not in figures or "top_parasitics" not in figures:
                raise Unreadable(f"{path} lacks the mode, the top's parasitics or the three slack lines")
            mode = figures["mode"][0]
            for corner, check, wns, tns in slacks:
                if abs(wns) >= 1e6:
                    report.fail(f"{mode} {corner} {check}: no path is timed (WNS {wns:g})")
                rows.append([mode, corner, check, f"{wns:.2f}", f"{tns:.2f}", verdict(wns >= 0)])
                if wns < 0:
                    report.fail(f"{mode} {corner} {check}: WNS {wns:.2f} ps, TNS {tns:.2f} ps")
            source = figures["top_parasitics"][0]
            if source != "extracted":
                report.fail(f"{mode}: the top's parasitics are estimated ({source}), not extracted")
            loaded = int(figures.get("unannotated_drivers", ["0", "loaded", "1"])[2])
            if loaded:
                report.fail(f"{mode}: {loaded} loaded nets have no parasitics: {' '.join(figures['unannotated_drivers'][3:])}")
            references = figures.get("references", [])
            if references:
                notes.append(f"{mode}: port budgets count from {', '.join(' at '.join(references[i:i + 2]) for i in range(0, len(references), 2))}")
            else:
                notes.append(f"{mode}: no reference register given, so the port budgets count from the flat mean")
            notes.append(f"{mode}: top parasitics {source} ({' '.join(figures['top_parasitics'][1:])}), "
                         f"partition {' '.join(figures.get('bank_parasitics', []))}, "
                         f"{figures.get('unannotated_drivers', ['?'])[0]} drivers without parasitics on unloaded or constant nets")
            paths_file = Path(path).with_suffix(".paths")
            if paths_file.is_file():
                notes.append(f"{mode}: worst paths in {paths_file}")
                notes.extend(worst_endpoints(paths_file, mode))
            else:
                report.fail(f"{mode}: no path report {paths_file}")
        report.table(["mode", "corner", "check", "WNS ps", "TNS ps", "result"], rows)
        report.add("Setup at the slow corner and hold at both, with the derates that the constraints set. The port")
        report.add("budgets count from the block's reference register, the top's register nearest the mean arrival")
        report.add("of the top's own registers with the partitions read as their timing views, as at the top.")
        for note in notes:
            report.add(note)
    except Unreadable as error:
        report.fail(str(error))
    return report.finish()


def worst_endpoints(path, mode, count=5):
    lines = []
    section = None
    taken = 0
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^== \S+ (\S+ \S+): worst endpoints", line)
        if match:
            section, taken = match.group(1), 0
            continue
        if line.startswith("=="):
            section = None
        if section and taken < count and re.search(r"\((MET|VIOLATED)\)\s*$", line):
            lines.append(f"  {mode} {section}: {' '.join(line.split())}")
            taken += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold-buffers")
    command.add_argument("--partition")
    command.add_argument("--top")
    command.add_argument("--instances", type=int, required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=hold_buffers)

    command = commands.add_parser("slvt")
    command.add_argument("--partition")
    command.add_argument("--top")
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=slvt)

    command = commands.add_parser("utilization")
    command.add_argument("--level", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--floorplan", required=True)
    command.add_argument("--target", type=float)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=utilization)

    command = commands.add_parser("pin-order")
    command.add_argument("--level", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--doc")
    command.add_argument("--clock", required=True)
    command.add_argument("--layer", required=True)
    command.add_argument("--track", type=float, required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=pin_order)

    command = commands.add_parser("clock-tree")
    command.add_argument("--arrivals", required=True)
    command.add_argument("--clock", required=True)
    command.add_argument("--banks", nargs="+", required=True)
    command.add_argument("--insertion", type=float, required=True)
    command.add_argument("--skew", type=float, required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=clock_tree)

    command = commands.add_parser("clock-slew")
    command.add_argument("--constraints", nargs="+", required=True)
    command.add_argument("--slews", nargs="*", default=[])
    command.add_argument("--report", required=True)
    command.set_defaults(run=clock_slew)

    command = commands.add_parser("flat-timing")
    command.add_argument("--summaries", nargs="+", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=flat_timing)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
