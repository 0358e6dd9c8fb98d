#!/usr/bin/env python3
# SRAM corner views

import argparse
import glob
import gzip
import os
import re
import sys

MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x28", "fakeregfile_128x64"]

CORNERS = {
    "SS": {"conditions": "PVT_0P63V_100C", "voltage": 0.63, "temperature": 100},
    "FF": {"conditions": "PVT_0P77V_0C", "voltage": 0.77, "temperature": 0},
}

# Kit cells and the window of their tables that the factors come from, in ps and fF
REFERENCE_CELLS = [
    ("SEQ", "DFFHQNx1_ASAP7_75t_R"),
    ("INVBUF", "BUFx2_ASAP7_75t_R"),
    ("INVBUF", "INVx1_ASAP7_75t_R"),
]
SLEW_LIMIT_PS = 80.0
LOAD_LIMIT_FF = 11.52
SMALLEST_VALUE_PS = 10.0

# Pessimistic end of the spread for each corner and kind of table
# SS is the setup corner: a later read, a slower edge and a longer setup each cut setup slack, and a
# longer hold is the worse one for hold. FF is the hold corner: an earlier read and a sharper edge cut the
# hold slack of the read paths, and again the longer setup and hold are the worse ones.
FACTOR_ENDS = {
    "SS": {"delay": max, "transition": max, "setup": max, "hold": max},
    "FF": {"delay": min, "transition": min, "setup": max, "hold": max},
}

# Accepted range of every factor
FACTOR_RANGE = {"SS": (1.0, 2.5), "FF": (0.5, 1.0)}

TABLE_KINDS = {
    "cell_rise": "delay",
    "cell_fall": "delay",
    "rise_transition": "transition",
    "fall_transition": "transition",
}
CHECK_KINDS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
}
EDGE_TYPES = {"rising_edge", "falling_edge", "combinational"}

# Attributes that carry no timing and are copied as they are
PLAIN_ATTRIBUTES = {
    "direction", "capacitance", "clock", "max_capacitance", "max_transition", "bus_type", "related_pin",
    "timing_type", "timing_sense", "when", "address", "clocked_on", "type", "address_width", "word_width",
    "area", "interface_timing", "cell_leakage_power", "function", "value", "related_pg_pin",
    "base_type", "data_type", "bit_width", "bit_from", "bit_to", "downto", "index_1", "index_2",
    "variable_1", "variable_2", "dont_use", "dont_touch", "pin_func_type",
}
SCALED_ATTRIBUTES = {"min_period": "delay", "min_pulse_width_high": "delay", "min_pulse_width_low": "delay"}


class ViewError(Exception):
    pass


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []


class Attribute:
    def __init__(self, name, value):
        self.name = name
        self.value = value


class Complex:
    def __init__(self, name, args):
        self.name = name
        self.args = args


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,\n]|[^\s(){}:;,"]+')


# Parse Liberty text into groups, simple and complex attributes
def parse(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        raise ViewError("%s: %s near token %d" % (source, message, position))

    def body(group, top):
        nonlocal position
        while True:
            while position < len(tokens) and tokens[position] in ("\n", ";"):
                position += 1
            if position >= len(tokens):
                if top:
                    return
                fail("the file ends inside group %s" % group.name)
            token = tokens[position]
            if token == "}":
                if top:
                    fail("a closing brace without a group")
                position += 1
                return
            name = token
            position += 1
            if position >= len(tokens):
                fail("the file ends after %s" % name)
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                group.items.append(Attribute(name, " ".join(value)))
            elif tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        args.append(tokens[position])
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child, False)
                    group.items.append(child)
                else:
                    group.items.append(Complex(name, args))
            else:
                fail("cannot read the statement %s" % name)

    top = Group("", [])
    body(top, True)
    return top.items


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def table_values(group, source):
    rows = [item for item in group.items if isinstance(item, Complex) and item.name == "values"]
    if len(rows) != 1:
        raise ViewError("%s: table %s has no single values attribute" % (source, group.name))
    try:
        return [[float(x) for x in arg.strip('"').split(",")] for arg in rows[0].args]
    except ValueError:
        raise ViewError("%s: table %s has a value that is not a number" % (source, group.name))


def table_index(group, name):
    for item in group.items:
        if isinstance(item, Complex) and item.name == name:
            return [float(x) for x in item.args[0].strip('"').split(",")]
    return None


# Find one cell of a kit library
def kit_cell(path, cell):
    text = read_text(path)
    start = text.find("cell (%s)" % cell)
    if start < 0:
        raise ViewError("%s: no cell %s" % (path, cell))
    depth = 0
    for end in range(text.index("{", start), len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return parse(text[start:end + 1], path)[0]
    raise ViewError("%s: cell %s does not end" % (path, cell))


# List a cell's tables by pin, related pin, timing type and table name
def cell_tables(cell, source):
    tables = {}
    for pin in cell.items:
        if not isinstance(pin, Group) or pin.name != "pin":
            continue
        for timing in pin.items:
            if not isinstance(timing, Group) or timing.name != "timing":
                continue
            attributes = {a.name: a.value.strip('"') for a in timing.items if isinstance(a, Attribute)}
            timing_type = attributes.get("timing_type", "combinational")
            if timing_type in CHECK_KINDS:
                kind = CHECK_KINDS[timing_type]
            elif timing_type in EDGE_TYPES:
                kind = None
            else:
                continue
            for table in timing.items:
                if not isinstance(table, Group):
                    continue
                if kind is None and table.name not in TABLE_KINDS:
                    continue
                if kind is not None and table.name not in ("rise_constraint", "fall_constraint"):
                    continue
                key = (pin.args[0], attributes.get("related_pin", ""), timing_type, table.name)
                tables[key] = (kind or TABLE_KINDS[table.name], table_index(table, "index_1"),
                               table_index(table, "index_2"), table_values(table, source))
    return tables


def kit_file(kit, group, corner):
    found = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_%s_RVT_%s_nldm_*.lib*" % (group, corner))))
    if not found:
        raise ViewError("%s: no %s library at %s" % (kit, group, corner))
    return found[-1]


# Ratio of each corner to TT over the window, for every reference arc
def kit_ratios(kit):
    rows = []
    for group, cell in REFERENCE_CELLS:
        typical = cell_tables(kit_cell(kit_file(kit, group, "TT"), cell), cell)
        for corner in CORNERS:
            other = cell_tables(kit_cell(kit_file(kit, group, corner), cell), cell)
            for key, (kind, index_1, index_2, values) in sorted(typical.items()):
                if key not in other:
                    raise ViewError("%s: no %s table at %s" % (cell, "/".join(key), corner))
                corner_values = other[key][3]
                second_limit = SLEW_LIMIT_PS if kind in ("setup", "hold") else LOAD_LIMIT_FF
                ratios = []
                for i, row in enumerate(values):
                    for j, value in enumerate(row):
                        if index_1 and index_1[i] > SLEW_LIMIT_PS:
                            continue
                        if index_2 and index_2[j] > second_limit:
                            continue
                        if abs(value) < SMALLEST_VALUE_PS:
                            continue
                        ratios.append(corner_values[i][j] / value)
                if ratios:
                    rows.append((corner, kind, cell, key, ratios))
    return rows


def choose_factors(rows):
    factors = {}
    for corner, ends in FACTOR_ENDS.items():
        low, high = FACTOR_RANGE[corner]
        factors[corner] = {}
        for kind, end in ends.items():
            ratios = [r for c, k, _, _, rs in rows if c == corner and k == kind for r in rs]
            if not ratios:
                raise ViewError("no %s ratio at %s in the window" % (kind, corner))
            factor = round(end(ratios), 3)
            if not low <= factor <= high:
                raise ViewError("the %s factor at %s is %.3f, outside %.2f to %.2f" % (kind, corner, factor, low, high))
            factors[corner][kind] = factor
    return factors


# Write the spread as a reStructuredText table
def print_table(rows, factors):
    cells = [cell for _, cell in REFERENCE_CELLS]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - corner")
    print("     - table")
    for cell in cells:
        print("     - ``%s``" % cell)
    print("     - factor")
    for corner in CORNERS:
        for kind in ("delay", "transition", "setup", "hold"):
            print("   * - %s" % corner)
            print("     - %s" % kind)
            for cell in cells:
                ratios = [r for c, k, name, _, rs in rows if c == corner and k == kind and name == cell for r in rs]
                if ratios:
                    print("     - %.3f to %.3f (%d)" % (min(ratios), max(ratios), len(ratios)))
                else:
                    print("     -")
            print("     - %.3f" % factors[corner][kind])


# Scale one macro view
def scale_items(items, factors, source, context):
    for item in items:
        if isinstance(item, Attribute):
            if item.name in SCALED_ATTRIBUTES:
                kind = SCALED_ATTRIBUTES[item.name]
                try:
                    item.value = "%.4f" % (float(item.value) * factors[kind])
                except ValueError:
                    raise ViewError("%s: %s %s is not a number" % (source, context, item.name))
            elif context in ("pin", "bus", "cell", "memory", "timing", "type") and item.name not in PLAIN_ATTRIBUTES:
                raise ViewError("%s: cannot scale attribute %s in %s" % (source, item.name, context))
        elif isinstance(item, Group):
            if item.name in ("internal_power", "leakage_power", "memory", "memory_read", "memory_write", "type"):
                continue
            if item.name in ("pin", "bus", "cell"):
                scale_items(item.items, factors, source, item.name)
            elif item.name == "timing":
                scale_timing(item, factors, source)
            else:
                raise ViewError("%s: cannot scale group %s in %s" % (source, item.name, context))


def scale_timing(timing, factors, source):
    attributes = {a.name: a.value.strip('"') for a in timing.items if isinstance(a, Attribute)}
    timing_type = attributes.get("timing_type", "combinational")
    if timing_type in CHECK_KINDS:
        kinds = {"rise_constraint": CHECK_KINDS[timing_type], "fall_constraint": CHECK_KINDS[timing_type]}
    elif timing_type in EDGE_TYPES:
        kinds = TABLE_KINDS
    else:
        raise ViewError("%s: cannot scale timing type %s" % (source, timing_type))
    for item in timing.items:
        if isinstance(item, Attribute):
            if item.name not in PLAIN_ATTRIBUTES:
                raise ViewError("%s: cannot scale attribute %s in timing" % (source, item.name))
            continue
        if not isinstance(item, Group) or item.name not in kinds:
            raise ViewError("%s: cannot scale table %s of timing type %s" % (source, item.name, timing_type))
        factor = factors[kinds[item.name]]
        rows = table_values(item, source)
        for complex_item in item.items:
            if isinstance(complex_item, Complex) and complex_item.name == "values":
                complex_item.args = ['"%s"' % ", ".join("%.4f" % (v * factor) for v in row) for row in rows]


# Set the corner's operating conditions
def set_conditions(library, corner):
    conditions = CORNERS[corner]
    library.args = ["%s_%s" % (library.args[0], corner)]
    kept = []
    for item in library.items:
        if isinstance(item, Group) and item.name == "operating_conditions":
            continue
        if isinstance(item, Attribute) and item.name in ("nom_voltage", "nom_temperature", "default_operating_conditions"):
            continue
        kept.append(item)
    group = Group("operating_conditions", [conditions["conditions"]])
    group.items = [Attribute("process", "1"), Attribute("temperature", str(conditions["temperature"])),
                   Attribute("voltage", str(conditions["voltage"])), Attribute("tree_type", "balanced_tree")]
    first_cell = next(i for i, item in enumerate(kept) if isinstance(item, Group) and item.name in ("cell", "type", "lu_table_template"))
    kept[first_cell:first_cell] = [
        Attribute("nom_voltage", str(conditions["voltage"])),
        Attribute("nom_temperature", str(conditions["temperature"])),
        group,
        Attribute("default_operating_conditions", conditions["conditions"]),
    ]
    library.items = kept


def emit(items, depth, out):
    pad = "  " * depth
    for item in items:
        if isinstance(item, Attribute):
            out.append("%s%s : %s ;" % (pad, item.name, item.value))
        elif isinstance(item, Complex):
            if item.name == "values" and len(item.args) > 1:
                out.append("%svalues ( \\" % pad)
                for k, arg in enumerate(item.args):
                    out.append("%s  %s%s" % (pad, arg, ", \\" if k < len(item.args) - 1 else " \\"))
                out.append("%s) ;" % pad)
            else:
                out.append("%s%s (%s) ;" % (pad, item.name, ", ".join(item.args)))
        else:
            out.append("%s%s (%s) {" % (pad, item.name, ", ".join(item.args)))
            emit(item.items, depth + 1, out)
            out.append("%s}" % pad)


def write_view(source, corner, factors, path):
    items = parse(read_text(source), source)
    libraries = [item for item in items if isinstance(item, Group) and item.name == "library"]
    if len(libraries) != 1:
        raise ViewError("%s: no single library group" % source)
    library = libraries[0]
    set_conditions(library, corner)
    cells = [item for item in library.items if isinstance(item, Group) and item.name == "cell"]
    if not cells:
        raise ViewError("%s: no cell" % source)
    for cell in cells:
        scale_items(cell.items, factors, source, "cell")
    out = [
        "/* %s view of %s, written by scripts/sram_views.py from the kit's typical view. */" % (corner, os.path.basename(source)),
        "/* Delay %.3f, transition %.3f, setup %.3f and hold %.3f times the typical tables; power is typical. */"
        % (factors["delay"], factors["transition"], factors["setup"], factors["hold"]),
    ]
    emit([library], 0, out)
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description="Write slow and fast views of the SRAM macros")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", help="folder for the views")
    parser.add_argument("--macro", action="append", help="Liberty file of a macro, in place of the kit's five")
    parser.add_argument("--table", action="store_true", help="print the spread of the kit's ratios")
    args = parser.parse_args()
    try:
        rows = kit_ratios(args.kit)
        factors = choose_factors(rows)
        if args.table:
            print_table(rows, factors)
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            sources = args.macro or [os.path.join(args.kit, name + ".lib") for name in MACROS]
            for source in sources:
                name = os.path.basename(source)[:-len(".lib")]
                for corner in CORNERS:
                    path = os.path.join(args.out, "%s_%s.lib" % (name, corner))
                    write_view(source, corner, factors[corner], path)
                    print("sram_views: wrote %s" % path)
                # Copy the typical view, so that every corner reads from one folder
                path = os.path.join(args.out, "%s_TT.lib" % name)
                with open(path + ".tmp", "w") as handle:
                    handle.write("/* TT view of %s, copied unchanged by scripts/sram_views.py from the kit. */\n" % os.path.basename(source))
                    handle.write(read_text(source))
                os.replace(path + ".tmp", path)
                print("sram_views: wrote %s" % path)
            for corner in CORNERS:
                print("sram_views: %s factors %s" % (corner, ", ".join("%s %.3f" % item for item in factors[corner].items())))
    except (ViewError, OSError) as error:
        print("sram_views: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
