# ==========================================================================
# layout_cells.py : cell classes and core outline from LEF and DEF
# ==========================================================================

import re
import subprocess


class InputError(Exception):
    """An input that is missing or can't be parsed."""


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
def read_lef_paths(setup):
    """The technology, cell and macro LEF files that the flow's setup names."""
    script = "source {%s}\nputs [concat [list $tech_lef] $cell_lefs $macro_lefs]\n" % setup
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        raise InputError("tclsh can't run: %s" % error)
    if result.returncode != 0:
        raise InputError("%s can't be sourced: %s" % (setup, result.stderr.strip()))
    paths = result.stdout.split()
    if len(paths) < 2:
        raise InputError("%s names no LEF files" % setup)
    return paths


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
def read_masters(paths):
    """{master: (class, width, height)} and {site: (width, height)} in um."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError("LEF %s can't be read: %s" % (path, error))
        with handle:
            kind, name, klass, size, skipping = None, None, "", None, False
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if kind is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif words[0] in ("MACRO", "SITE") and len(words) > 1:
                        kind, name, klass, size = words[0], words[1], "", None
                    continue
                if words[0] == "CLASS" and not klass:
                    klass = " ".join(words[1:]).rstrip(" ;").strip()
                elif words[0] == "SIZE" and size is None:
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError("%s:%d: SIZE can't be parsed" % (path, number))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise InputError("%s: %s %s has no SIZE" % (path, kind, name))
                    if kind == "MACRO":
                        masters[name] = (klass, size[0], size[1])
                    else:
                        sites[name] = size
                    kind = None
    return masters, sites


def cell_group(master, klass):
    """macro, tap, fill (fill and decap) or standard."""
    if klass.startswith("BLOCK"):
        return "macro"
    if klass.startswith("CORE WELLTAP"):
        return "tap"
    if klass.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
        return "fill"
    return "standard"


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?")


def read_def(path):
    """Units, rows and {component: master}; reading stops after COMPONENTS."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("DEF %s can't be read: %s" % (path, error))
    units = None
    rows = []
    components = {}
    declared = None
    statement = ""
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if inside:
                if text.startswith("END COMPONENTS"):
                    break
                statement += " " + text
                while ";" in statement:
                    head, statement = statement.split(";", 1)
                    words = head.split()
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 3:
                        raise InputError("%s:%d: component can't be parsed: %s" % (path, number, head.strip()[:80]))
                    components[words[1]] = words[2]
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("ROW "):
                match = ROW.match(text)
                if not match:
                    raise InputError("%s:%d: row can't be parsed" % (path, number))
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                rows.append((site, int(x), int(y), int(count_x or 1), int(count_y or 1),
                             int(step_x or 0), int(step_y or 0)))
            elif text.startswith("COMPONENTS "):
                declared = int(text.split()[1])
                inside = True
        else:
            if inside:
                raise InputError("%s: COMPONENTS has no END" % path)
    if units is None:
        raise InputError("%s has no UNITS DISTANCE MICRONS" % path)
    if declared is None:
        raise InputError("%s has no COMPONENTS section" % path)
    if declared != len(components):
        raise InputError("%s declares %d components and lists %d" % (path, declared, len(components)))
    return units, rows, components


def core_box(units, rows, sites):
    """Bounding box of the rows in um (x0, y0, x1, y1)."""
    if not rows:
        raise InputError("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise InputError("row site %s is in no LEF" % site)
        width, height = sites[site]
        x1 = x / units + (count_x - 1) * step_x / units + width
        y1 = y / units + (count_y - 1) * step_y / units + height
        boxes.append((x / units, y / units, x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def load(setup, def_path):
    """Masters, sites, units, rows and components of one layout."""
    masters, sites = read_masters(read_lef_paths(setup))
    units, rows, components = read_def(def_path)
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise InputError("masters in no LEF: %s" % ", ".join(unknown[:5]))
    return masters, sites, units, rows, components
