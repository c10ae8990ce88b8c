# List of the spare cells that an ECO used, as flow/eco/edit.tcl writes it
import os


class SpareListError(Exception):
    pass


def split_list(text):
    """Words of a Tcl list. Braces group without substitution, and a
    backslash outside braces takes the next character as it is."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise SpareListError(f"unbalanced braces in {text!r}")
            words.append(text[start:index - 1])
            if index < len(text) and not text[index].isspace():
                raise SpareListError(f"text after a closing brace in {text!r}")
            continue
        word = []
        while index < len(text) and not text[index].isspace():
            if text[index] == "\\" and index + 1 < len(text):
                index += 1
            word.append(text[index])
            index += 1
        words.append("".join(word))
    return words


def read_used_spares(path):
    """Used spares by name: gate, cell, anchor cells, distance and the
    pin and net reference pairs. A reference with a slash is the net on
    that instance pin, any other is a net by name."""
    if not os.path.isfile(path):
        raise SpareListError(f"used-spare list {path} is missing")
    used = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            try:
                words = split_list(line)
                if len(words) != 6:
                    raise SpareListError(f"{len(words)} fields, not 6")
                name, gate, cell, anchor, distance, pins = words
                pairs = split_list(pins)
                if len(pairs) % 2:
                    raise SpareListError("odd pin list")
                distance = float(distance)
            except (SpareListError, ValueError) as error:
                raise SpareListError(f"unparsed line {number} of {path}: {error}")
            if name in used:
                raise SpareListError(f"{name} is listed twice in {path}")
            used[name] = {"gate": gate, "cell": cell, "anchor": split_list(anchor), "distance": distance,
                          "pins": list(zip(pairs[0::2], pairs[1::2]))}
    if not used:
        raise SpareListError(f"used-spare list {path} names no spare")
    return used
