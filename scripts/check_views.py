"""Hand-off views against their rules; each check exits 1 on a miss or on input it can't read."""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_UM = 0.001


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, title, path):
        self.path = Path(path)
        self.lines = [title, ""]
        self.failures = []

    def add(self, line=""):
        self.lines.append(line)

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


def require(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{what} {path} is missing or empty")
    return path


def read_text(path, what):
    return require(path, what).read_text()


def brief(names, count=5, ordered=True):
    names = sorted(names) if ordered else list(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# layout
def gds(args):
    import klayout.db as db

    report = Report(f"GDS {args.gds}", args.report)
    require(args.gds, "GDS")
    size = lef_size(read_text(args.partition_lef, "partition abstract"), args.partition)
    layout = db.Layout()
    layout.read(args.gds)

    tops = [cell.name for cell in layout.top_cells()]
    report.add(f"top cells: {', '.join(tops)}")
    if tops != [args.top]:
        report.fail(f"the top cell is not {args.top} alone: {', '.join(tops) or 'none'}")
    top = layout.cell(args.top)
    partition = layout.cell(args.partition)
    if partition is None:
        report.fail(f"no cell {args.partition}")
    else:
        box = partition.dbbox()
        outline = "empty" if box.empty() else f"{box.width():.3f} x {box.height():.3f} um"
        report.add(f"{args.partition}: {outline}, abstract {size[0]:.3f} x {size[1]:.3f} um")
        if partition.is_empty() or box.empty():
            report.fail(f"{args.partition} is empty: the partition's layout was not merged")
        elif abs(box.width() - size[0]) > TOLERANCE_UM or abs(box.height() - size[1]) > TOLERANCE_UM:
            report.fail(f"{args.partition} is {box.width():.3f} x {box.height():.3f} um, its abstract {size[0]:.3f} x {size[1]:.3f} um")
    if top is not None and partition is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
        report.add(f"{args.partition} placed {placed} times in {args.top}")
        if placed != args.instances:
            report.fail(f"{args.partition} is placed {placed} times in {args.top}, not {args.instances}")
    return report.finish()


# abstract
def lef_size(text, name):
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no SIZE for macro {name}")
    return float(match.group(2)), float(match.group(3))


PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNA")


def lef_pins(text, name):
    """{pin: {"use": USE, "shapes": [(layer, x1, y1, x2, y2) or (layer, "VIA")]}} of one macro."""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.split() == ["MACRO", name]), None)
    if start is None:
        raise Unreadable(f"no macro {name}")
    pins = {}
    pin = None
    in_port = False
    layer = None
    for number, line in enumerate(lines[start + 1:], start + 2):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if pin is None:
            if words == ["END", name]:
                return pins
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            continue
        if words == ["END", pin]:
            pin = None
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:])
                pins[pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "POLYGON" and layer and len(words) >= 7 and len(words) % 2 == 1:
                xs = [float(value) for value in words[1::2]]
                ys = [float(value) for value in words[2::2]]
                pins[pin]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif words[0] == "VIA":
                pins[pin]["shapes"].append((words[-1], "VIA"))
            elif words[0] == "CLASS":
                continue
            else:
                raise Unreadable(f"line {number} of pin {pin} not understood: {line.strip()}")
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0].startswith(PIN_STATEMENTS):
            continue
        else:
            raise Unreadable(f"line {number} of pin {pin} not understood: {line.strip()}")
    raise Unreadable(f"macro {name} has no END")


def abstract(args):
    report = Report(f"abstract {args.lef}", args.report)
    text = read_text(args.lef, "abstract")
    width, height = lef_size(text, args.cell)
    pins = lef_pins(text, args.cell)
    report.add(f"{args.cell}: {width:.3f} x {height:.3f} um, {len(pins)} pins")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.add(f"signal pins {len(signals)}, supply pins {', '.join(sorted(supplies)) or 'none'}")

    bare = [name for name, pin in pins.items() if not pin["shapes"]]
    if bare:
        report.fail(f"pins without a shape: {brief(bare)}")
    if not signals:
        report.fail("no signal pin")

    # signal pins: on the pin layer, at the north edge
    off_layer = [name for name, pin in signals.items() if any(shape[0] != args.signal_layer for shape in pin["shapes"])]
    if off_layer:
        report.fail(f"signal pins off {args.signal_layer}: {brief(off_layer)}")
    off_edge = [name for name, pin in signals.items()
                if any(len(shape) != 5 or abs(shape[4] - height) > TOLERANCE_UM or shape[1] < -TOLERANCE_UM
                       or shape[3] > width + TOLERANCE_UM for shape in pin["shapes"])]
    if off_edge:
        report.fail(f"signal pins not on the north edge: {brief(off_edge)}")

    # supply pins: both rails, only on the top layer
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            report.fail(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in pin["shapes"] if len(shape) == 5})
        vias = sum(1 for shape in pin["shapes"] if len(shape) == 2)
        report.add(f"{name}: {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}" + (f", {vias} vias" if vias else ""))
        if vias or layers != [args.supply_layer]:
            report.fail(f"supply pin {name} is not on {args.supply_layer} alone")
    return report.finish()


# constraints
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "-reference_pin")
# a path to a file: absolute, or to a script or constraint file
PATH = re.compile(r"(?:^|[\s{\"'\[])(/[\w.+-]+/[\w./+-]*|[\w./+-]*\.(?:sdc|tcl)\b)")


def sdc(args):
    report = Report(f"constraints {args.sdc}", args.report)
    text = read_text(args.sdc, "constraints")
    commands = {}
    foreign = []
    helpers = []
    paths = []
    continued = False
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        paths += [f"{number} ({match})" for match in PATH.findall(line)]
        if not stripped or (stripped.startswith("#") and not continued):
            continue
        if not continued:
            command = stripped.split()[0].rstrip("\\")
            commands[command] = commands.get(command, 0) + 1
            if command not in SDC_COMMANDS:
                foreign.append(f"{number} ({command})")
        continued = stripped.endswith("\\")
        helpers += [f"{number} ({helper})" for helper in HELPERS if helper in line]
    report.add(", ".join(f"{command} {count}" for command, count in sorted(commands.items())))

    if foreign:
        report.fail(f"lines that are no SDC command: {brief(foreign, ordered=False)}")
    if helpers:
        report.fail(f"lines that need the project's helper: {brief(helpers, ordered=False)}")
    if paths:
        report.fail(f"lines that name a file: {brief(paths, ordered=False)}")
    for clock in args.clocks:
        if not re.search(rf"^create_clock\s.*-name\s+\{{?{re.escape(clock)}\}}?\s", text, re.M):
            report.fail(f"no clock {clock}")
    for command in ("set_input_delay", "set_output_delay"):
        if not re.search(rf"^{command}\s+-?[0-9.]+\s", text, re.M):
            report.fail(f"no {command} with a number")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gds", help="the block's GDS holds the partition's layout at every placement")
    command.add_argument("--gds", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--partition-lef", required=True)
    command.add_argument("--instances", type=int, required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=gds)

    command = commands.add_parser("abstract", help="signal pins on the north edge, supply pins on the top layer")
    command.add_argument("--lef", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--signal-layer", required=True)
    command.add_argument("--supply-layer", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=abstract)

    command = commands.add_parser("sdc", help="constraints that read without the project's scripts")
    command.add_argument("--sdc", required=True)
    command.add_argument("--clocks", nargs="+", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=sdc)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (Unreadable, OSError, ValueError, RuntimeError, ImportError) as error:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(f"{args.command}: {error}\nFAIL\n")
        print(f"{args.command}: {error}\nFAIL", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
