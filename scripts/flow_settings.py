import argparse
import os
import re
from collections import Counter

ASSIGNMENT = re.compile(r"(?:override\s+)?(?:export\s+)?([A-Za-z0-9_]+)\s*([:?+]?)=\s*(.*)$")
INCLUDE = re.compile(r"-?include\s+(.+)$")
REFERENCE = re.compile(r"\$\(([^()$]*)\)")
DIRECTIVES = ("ifeq", "ifneq", "ifdef", "ifndef", "else", "endif", "define", "endef")
# the floorplan script's macros where a level's settings name none: two rows of 256x64 ring pairs
RING_ROWS = 2
RING_MACRO = "fakeram_256x64"
JOURNAL_MACRO = "fakeram_256x64"


def expand(text, variables):
    # innermost references first, which is all that an include line of the flow's settings needs
    while True:
        match = REFERENCE.search(text)
        if match is None:
            return text
        words = match.group(1).split(None, 1)
        if len(words) == 2 and words[0] == "dir":
            value = " ".join(os.path.dirname(word) + "/" for word in words[1].split())
        elif len(words) == 2 and words[0] == "abspath":
            value = " ".join(os.path.abspath(word) for word in words[1].split())
        elif len(words) == 1 and words[0] in variables:
            value = variables[words[0]]
        else:
            raise ValueError(f"cannot expand $({match.group(1)})")
        text = text[:match.start()] + value + text[match.end():]


def logical_lines(path):
    with open(path) as config:
        pending = ""
        start = 0
        for number, line in enumerate(config, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            yield start, pending + line
            pending = ""
        if pending:
            yield start, pending


def read_settings(path, settings=None, top=None):
    # a level's settings as make reads them: includes in place, later assignments over earlier ones, and
    # DESIGN_CONFIG standing for the file that the flow is given
    settings = {} if settings is None else settings
    top = os.path.abspath(path) if top is None else top
    for number, line in logical_lines(path):
        text = re.sub(r"(?<!\\)#.*$", "", line).strip()
        if not text:
            continue
        include = INCLUDE.match(text)
        assignment = ASSIGNMENT.match(text)
        if include:
            for name in expand(include.group(1), {**settings, "DESIGN_CONFIG": top}).split():
                if not os.path.isfile(name):
                    raise FileNotFoundError(f"{path}:{number}: no file {name} to include")
                read_settings(name, settings, top)
        elif assignment:
            name, operator, value = assignment.group(1), assignment.group(2), " ".join(assignment.group(3).split())
            if operator == "?" and name in settings:
                continue
            if operator == "+" and settings.get(name):
                value = f"{settings[name]} {value}"
            settings[name] = value
        elif text.split()[0] in DIRECTIVES:
            raise ValueError(f"{path}:{number}: {text.split()[0]} is not followed by this reader")
        else:
            raise ValueError(f"{path}:{number}: cannot read '{text}'")
    return settings


def level_macros(settings):
    # eight ring macros a row and the journal's two, by type
    rows = int(settings.get("FLOORPLAN_RING_ROWS", RING_ROWS))
    counts = Counter()
    counts[settings.get("FLOORPLAN_RING_MACRO", RING_MACRO)] += 8 * rows
    counts[settings.get("FLOORPLAN_JOURNAL_MACRO", JOURNAL_MACRO)] += 2
    return counts


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--macros", action="store_true", required=True, help="print the macros as type:count")
    arguments = parser.parse_args()
    print(" ".join(f"{name}:{count}" for name, count in sorted(level_macros(read_settings(arguments.config)).items())))
