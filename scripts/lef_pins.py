import argparse
import re
import shlex
import sys

ANTENNA = {
    "ANTENNAMODEL",
    "ANTENNAGATEAREA",
    "ANTENNADIFFAREA",
    "ANTENNAPARTIALMETALAREA",
    "ANTENNAPARTIALMETALSIDEAREA",
    "ANTENNAPARTIALCUTAREA",
    "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
}
OUTLINE = ["CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
MACRO_SKIPPED = {"FOREIGN", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "POWER"}
LIBRARY_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


# TOKENS
# Each token keeps its line for the messages. A semicolon is a token of its
# own even when it touches the word before it.
def tokenize(path):
    tokens = []
    with open(path) as file:
        for number, text in enumerate(file, 1):
            for match in re.finditer(r'"[^"]*"|;|[^\s;]+', text.split("#", 1)[0]):
                tokens.append((match.group(0), number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def next(self, context):
        if self.position >= len(self.tokens):
            self.fail(f"file ends inside {context}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, context):
        words = []
        while True:
            word, line = self.next(context)
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name, context):
        word, line = self.next(context)
        if word != name:
            self.fail(f"END {word} closes {context}", line)


# PORT
# Only LAYER and RECT are accepted, so that a shape that this script does
# not print (a polygon, a via, a mask or an array) stops the comparison.
def read_port(reader, pin):
    context = f"PORT of PIN {pin}"
    shapes = []
    layer = None
    layer_line = None
    layer_rects = 0
    while True:
        word, line = reader.next(context)
        if word == "END":
            break
        arguments = reader.statement(context)
        if word == "LAYER":
            if layer is not None and layer_rects == 0:
                reader.fail(f"LAYER {layer} without a RECT in {context}", layer_line)
            if len(arguments) != 1:
                reader.fail(f"unexpected LAYER {' '.join(arguments)} in {context}", line)
            layer = arguments[0]
            layer_line = line
            layer_rects = 0
        elif word == "RECT":
            if layer is None:
                reader.fail(f"RECT before any LAYER in {context}", line)
            if len(arguments) != 4:
                reader.fail(f"unexpected RECT {' '.join(arguments)} in {context}", line)
            try:
                values = [float(value) for value in arguments]
            except ValueError:
                reader.fail(f"unexpected RECT {' '.join(arguments)} in {context}", line)
            shapes.append((layer, values, arguments))
            layer_rects += 1
        else:
            reader.fail(f"unexpected {word} in {context}", line)
    if not shapes:
        reader.fail(f"{context} without shapes", line)
    if layer_rects == 0:
        reader.fail(f"LAYER {layer} without a RECT in {context}", layer_line)
    shapes.sort(key=lambda shape: (shape[0], shape[1]))
    return [f"{shape[0]} {' '.join(shape[2])}" for shape in shapes]


# PIN
def read_pin(reader, name):
    context = f"PIN {name}"
    direction = None
    use = None
    ports = []
    while True:
        word, line = reader.next(context)
        if word == "END":
            reader.expect_end(name, context)
            break
        if word == "PORT":
            ports.append(read_port(reader, name))
            continue
        arguments = reader.statement(context)
        if word == "DIRECTION" and direction is None and arguments:
            direction = " ".join(arguments)
        elif word == "USE" and use is None and len(arguments) == 1:
            use = arguments[0]
        elif word in ANTENNA:
            continue
        else:
            reader.fail(f"unexpected {' '.join([word] + arguments)} in {context}", line)
    if not ports:
        reader.fail(f"{context} has no PORT")
    ports.sort()
    lines = [f"pin {name} direction {direction or 'none'} use {use or 'none'}"]
    for index, port in enumerate(ports, 1):
        lines += [f"pin {name} port {index} {shape}" for shape in port]
    return lines


# MACRO
def read_macro(reader, name):
    context = f"MACRO {name}"
    outline = {}
    pins = {}
    while True:
        word, line = reader.next(context)
        if word == "END":
            reader.expect_end(name, context)
            break
        if word == "PIN":
            pin, _ = reader.next(context)
            if pin in pins:
                reader.fail(f"PIN {pin} given twice", line)
            pins[pin] = read_pin(reader, pin)
        elif word == "OBS":
            while reader.next(f"OBS of {context}")[0] != "END":
                pass
        elif word == "DENSITY":
            while reader.next(f"DENSITY of {context}")[0] != "END":
                pass
        elif word in OUTLINE:
            arguments = reader.statement(context)
            if word != "SITE" and word in outline:
                reader.fail(f"{word} given twice in {context}", line)
            outline.setdefault(word, []).append(" ".join([word] + arguments))
        elif word in MACRO_SKIPPED:
            reader.statement(context)
        else:
            reader.fail(f"unexpected {word} in {context}", line)
    if "SIZE" not in outline:
        reader.fail(f"{context} has no SIZE")
    lines = [f"macro {name}"]
    for word in OUTLINE:
        lines += [f"outline {text}" for text in outline.get(word, [])]
    for pin in sorted(pins, key=natural_key):
        lines += pins[pin]
    return lines


def natural_key(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", name)]


# LIBRARY
def read_library(path):
    reader = Reader(path)
    macros = []
    while reader.position < len(reader.tokens):
        word, line = reader.next("the library")
        if word == "MACRO":
            name, _ = reader.next("the library")
            macros.append(read_macro(reader, name))
        elif word in LIBRARY_SKIPPED:
            reader.statement("the library")
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while reader.next(word)[0] != "END":
                pass
            reader.expect_end(word, word)
        elif word == "END":
            reader.expect_end("LIBRARY", "the library")
        else:
            reader.fail(f"unexpected {word} in the library", line)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    return macros[0]


def quote(word):
    if re.fullmatch(r"[^\s'\"$`\\]+", word):
        return word
    if re.fullmatch(r"[^\"$`\\]+", word):
        return f'"{word}"'
    return shlex.quote(word)


def main():
    parser = argparse.ArgumentParser(description="Outline and pin shapes of a one-macro LEF.")
    parser.add_argument("lef")
    parser.add_argument("--header", metavar="SOURCE", help="print a header naming SOURCE and this command")
    arguments = parser.parse_args()
    try:
        lines = read_library(arguments.lef)
    except (LefError, OSError) as error:
        print(f"FAIL lef_pins: {error}", file=sys.stderr)
        sys.exit(1)
    if arguments.header:
        command = " ".join(quote(word) for word in ["python3"] + sys.argv)
        print(f"# Generated by scripts/lef_pins.py from {arguments.header}. Do not edit.")
        print(f"# {command}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
