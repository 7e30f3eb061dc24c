# Settings reader

import re
from pathlib import Path

ASSIGNMENT = re.compile(r"^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(.*)$")
BARE = re.compile(r'^[^\s$\[\]\\";{}]+$')


class SettingsError(ValueError):
    pass


def braced(lines, index, start, path, name):
    """The text inside the braces that open at lines[index][start], and the index of the line
    that closes them. A backslash keeps the next character from counting, as in Tcl."""
    depth = 0
    text = []
    first = index
    column = start
    while index < len(lines):
        line = lines[index]
        while column < len(line):
            char = line[column]
            if char == "\\":
                if column + 1 == len(line):
                    raise SettingsError(f"{path}:{first + 1}: {name} runs on with a backslash")
                if depth > 0:
                    text.append(line[column:column + 2])
                column += 2
                continue
            if char == "{":
                depth += 1
                if depth == 1:
                    column += 1
                    continue
            elif char == "}":
                depth -= 1
                if depth == 0:
                    if line[column + 1:].strip():
                        raise SettingsError(f"{path}:{first + 1}: {name} is not one braced word")
                    return "".join(text), index
            text.append(char)
            column += 1
        text.append("\n")
        index += 1
        column = 0
    raise SettingsError(f"{path}:{first + 1}: the braces of {name} are not closed")


def read_file(path, settings=None):
    """Add the assignments of one settings file to settings, in order, and return it."""
    settings = {} if settings is None else settings
    path = Path(path)
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        raise SettingsError(f"{path}: {error.strerror or error}") from error
    index = 0
    while index < len(lines):
        line = lines[index]
        text = line.strip()
        if not text or text.startswith("#"):
            if text.endswith("\\"):
                raise SettingsError(f"{path}:{index + 1}: a comment that runs on to the next line")
            index += 1
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            raise SettingsError(f"{path}:{index + 1}: not a plain 'set NAME VALUE': {text}")
        name, value = match.group(1), match.group(2)
        if value.startswith("{"):
            settings[name], index = braced(lines, index, match.start(2), path, name)
        elif BARE.match(value.rstrip()):
            settings[name] = value.rstrip()
        else:
            raise SettingsError(f"{path}:{index + 1}: {name} is not one braced or plain word: {value.rstrip()}")
        index += 1
    return settings


def read_files(paths):
    """Assignments of several settings files, later files taking precedence."""
    settings = {}
    for path in paths:
        read_file(path, settings)
    return settings


def read_folder(folder, names=None):
    """Assignments of a part's settings folder: the named files, or every file in name order."""
    folder = Path(folder)
    if not folder.is_dir():
        raise SettingsError(f"{folder}: no settings folder")
    paths = [folder / f"{name}.tcl" for name in names] if names else sorted(folder.glob("*.tcl"))
    if not paths:
        raise SettingsError(f"{folder}: no settings files")
    return read_files(paths)


def require(settings, names, source):
    """Stop when a needed setting is missing."""
    missing = [name for name in names if name not in settings]
    if missing:
        raise SettingsError(f"{source} does not set {', '.join(missing)}")
    return settings
