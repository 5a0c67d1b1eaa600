#!/usr/bin/env python3
# Tester periods of the STIL program

import argparse
import re
import sys
import time
from collections import namedtuple
from pathlib import Path

START = time.monotonic()
DRIVE_EVENTS = {"D": "0", "U": "1"}
STROBE_EVENTS = {"L": "0", "H": "1", "X": "X"}
PUNCTUATION = "{};:="
FORMAT = "porlock-vectors 1"
FAULT_NET = "pattern_fault_pin"
PROGRESS = 200


class StilError(Exception):
    pass


def say(message):
    print(f"stil-vectors: {message} ({time.monotonic() - START:.0f} s)", flush=True)


def fail(message):
    print(f"stil-vectors: FAIL, {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Tokens

Token = namedtuple("Token", "kind text line")


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\n":
            line += 1
            position += 1
        elif character in " \t\r":
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise StilError(f"line {line}: comment without its end")
            line += text.count("\n", position, end)
            position = end + 2
        elif text.startswith("{*", position):
            end = text.find("*}", position + 2)
            if end < 0:
                raise StilError(f"line {line}: annotation without its end")
            tokens.append(Token("annotation", text[position + 2:end].strip(), line))
            line += text.count("\n", position, end)
            position = end + 2
        elif character in "\"'":
            end = text.find(character, position + 1)
            newline = text.find("\n", position + 1)
            if end < 0 or (0 <= newline < end):
                raise StilError(f"line {line}: {character} string without its end")
            tokens.append(Token("string" if character == '"' else "expression", text[position + 1:end], line))
            position = end + 1
        elif character in PUNCTUATION:
            tokens.append(Token(character, character, line))
            position += 1
        else:
            end = position
            while end < length and text[end] not in " \t\r\n\"'" and text[end] not in PUNCTUATION:
                if text.startswith("//", end) or text.startswith("/*", end):
                    break
                end += 1
            tokens.append(Token("word", text[position:end], line))
            position = end
    return tokens


# Parser

class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def error(self, message, token=None):
        token = token or self.peek()
        where = f"line {token.line}" if token else "the end of the file"
        return StilError(f"{self.source}: {where}: {message}")

    def peek(self, offset=0):
        spot = self.index + offset
        return self.tokens[spot] if spot < len(self.tokens) else None

    def take(self, kind=None, text=None):
        token = self.peek()
        if token is None:
            want = text or kind or "more text"
            last = self.tokens[-1].line if self.tokens else 0
            raise StilError(f"{self.source}: the file ends after line {last}, where {want} is expected")
        if kind is not None and token.kind != kind:
            raise self.error(f"{text or kind} expected, found {token.text!r}", token)
        if text is not None and token.text != text:
            raise self.error(f"{text} expected, found {token.text!r}", token)
        self.index += 1
        return token

    def name(self):
        token = self.peek()
        if token is None or token.kind not in ("word", "string"):
            raise self.error(f"a name expected, found {token.text!r}" if token else "a name expected")
        self.index += 1
        return token.text

    def at(self, kind, text=None):
        token = self.peek()
        return token is not None and token.kind == kind and (text is None or token.text == text)

    def data(self):
        """Vector data up to its semicolon."""
        parts = []
        while not self.at(";"):
            token = self.take()
            if token.kind != "word":
                raise self.error(f"vector data expected, found {token.text!r}", token)
            parts.append(token.text)
        self.take(";")
        text = "".join(parts)
        if "\\" in text:
            raise self.error(f"repeat or other escaped data is not supported: {text[:20]!r}")
        return text

    def assignments(self):
        items = []
        self.take("{")
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            self.take("=")
            items.append((name, self.data(), token.line))
        self.take("}")
        return items

    def statements(self):
        body = []
        self.take("{")
        while not self.at("}"):
            label = None
            if self.at("string") and self.peek(1) is not None and self.peek(1).kind == ":":
                label = self.take().text
                self.take(":")
            token = self.take("word")
            keyword = token.text
            if keyword == "W":
                body.append(("W", self.name(), token.line, label))
                self.take(";")
            elif keyword in ("V", "C"):
                body.append((keyword, self.assignments(), token.line, label))
            elif keyword == "Shift":
                body.append(("Shift", self.statements(), token.line, label))
            elif keyword == "Call":
                procedure = self.name()
                parameters = []
                if self.at(";"):
                    self.take(";")
                else:
                    parameters = self.assignments()
                body.append(("Call", (procedure, parameters), token.line, label))
            elif keyword == "Ann":
                body.append(("Ann", self.take("annotation").text, token.line, label))
            else:
                raise self.error(f"statement {keyword} is not supported", token)
        self.take("}")
        return body

    def signals(self, program):
        self.take("{")
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            direction = self.take("word").text
            if direction not in ("In", "Out"):
                raise self.error(f"signal {name}: direction {direction} is not supported", token)
            if self.at("{"):
                raise self.error(f"signal {name}: signal attributes are not supported", token)
            self.take(";")
            if name in program.index:
                raise self.error(f"signal {name} declared twice", token)
            program.index[name] = len(program.signals)
            program.signals.append((name, direction))
        self.take("}")

    def signal_groups(self, program):
        self.take("{")
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            self.take("=")
            expression = self.take("expression").text
            self.take(";")
            members = []
            for term in expression.split("+"):
                term = term.strip().strip('"')
                if term not in program.index:
                    raise self.error(f"group {name} names {term!r}, which is no signal", token)
                members.append(program.index[term])
            if name in program.groups or name in program.index:
                raise self.error(f"group {name} declared twice", token)
            program.groups[name] = members
        self.take("}")

    def scan_structures(self, program):
        self.take("{")
        while not self.at("}"):
            self.take("word", "ScanChain")
            token = self.peek()
            name = self.name()
            chain = {"name": name, "line": token.line}
            self.take("{")
            while not self.at("}"):
                key = self.take("word").text
                if key == "ScanLength":
                    chain["length"] = int(self.take("word").text)
                elif key in ("ScanIn", "ScanOut"):
                    chain[key] = self.name()
                elif key == "ScanCells":
                    cells = []
                    while not self.at(";"):
                        cells.append(self.name())
                    chain["cells"] = cells
                else:
                    raise self.error(f"chain {name}: {key} is not supported")
                self.take(";")
            self.take("}")
            for key in ("length", "ScanIn", "ScanOut"):
                if key not in chain:
                    raise self.error(f"chain {name} has no {key}", token)
            program.chains.append(chain)
        self.take("}")

    def timing(self, program):
        self.take("{")
        while not self.at("}"):
            self.take("word", "WaveformTable")
            token = self.peek()
            name = self.name()
            table = {"name": name, "period": None, "waves": {}, "line": token.line}
            self.take("{")
            while not self.at("}"):
                key = self.take("word").text
                if key == "Period":
                    table["period"] = time_ns(self.take("expression"), self)
                    self.take(";")
                elif key == "Waveforms":
                    self.waveforms(program, table)
                else:
                    raise self.error(f"table {name}: {key} is not supported")
            self.take("}")
            if table["period"] is None:
                raise self.error(f"table {name} has no Period", token)
            program.tables[name] = table
        self.take("}")

    def waveforms(self, program, table):
        self.take("{")
        while not self.at("}"):
            token = self.peek()
            reference = self.name()
            members = program.members(reference, self, token)
            self.take("{")
            characters = self.take("word").text
            self.take("{")
            events = {character: [] for character in characters}
            while not self.at("}"):
                moment = time_ns(self.take("expression"), self)
                event = self.take("word").text
                self.take(";")
                choices = event.split("/")
                if len(choices) == 1:
                    choices = choices * len(characters)
                if len(choices) != len(characters):
                    raise self.error(f"events {event} do not match the characters {characters}", token)
                for character, choice in zip(characters, choices):
                    if choice not in DRIVE_EVENTS and choice not in STROBE_EVENTS:
                        raise self.error(f"event {choice} is not supported", token)
                    events[character].append((moment, choice))
            self.take("}")
            self.take("}")
            for member in members:
                waves = table["waves"].setdefault(member, {})
                for character, sequence in events.items():
                    if character in waves:
                        raise self.error(f"character {character} of {program.signals[member][0]} defined twice in "
                                         f"table {table['name']}", token)
                    waves[character] = sequence
        self.take("}")

    def program(self):
        program = Program(self.source)
        self.take("word", "STIL")
        version = self.take("word").text
        if version != "1.0":
            raise self.error(f"STIL version {version} is not supported")
        self.take(";")
        while self.peek() is not None:
            token = self.take("word")
            keyword = token.text
            if keyword == "Signals":
                self.signals(program)
            elif keyword == "SignalGroups":
                self.signal_groups(program)
            elif keyword == "ScanStructures":
                self.scan_structures(program)
            elif keyword == "Timing":
                self.timing(program)
            elif keyword == "Procedures":
                self.take("{")
                while not self.at("}"):
                    name = self.name()
                    program.procedures[name] = self.statements()
                self.take("}")
            elif keyword == "PatternBurst":
                name = self.name()
                self.take("{")
                self.take("word", "PatList")
                self.take("{")
                listed = []
                while not self.at("}"):
                    listed.append(self.name())
                    self.take(";")
                self.take("}")
                self.take("}")
                program.bursts[name] = listed
            elif keyword == "PatternExec":
                if not self.at("{"):
                    self.name()
                self.take("{")
                self.take("word", "PatternBurst")
                program.executed.append(self.name())
                self.take(";")
                self.take("}")
            elif keyword == "Pattern":
                name = self.name()
                program.patterns[name] = self.statements()
            elif keyword == "Ann":
                self.take("annotation")
            else:
                raise self.error(f"block {keyword} is not supported", token)
        return program


def time_ns(token, parser):
    found = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*ns\s*", token.text)
    if not found:
        raise parser.error(f"time {token.text!r} is not of the form 'N ns'", token)
    return float(found.group(1))


class Program:
    def __init__(self, source):
        self.source = source
        self.signals = []
        self.index = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.bursts = {}
        self.executed = []
        self.patterns = {}

    def members(self, name, parser=None, token=None):
        if name in self.groups:
            return self.groups[name]
        if name in self.index:
            return [self.index[name]]
        message = f"{name} is neither a signal nor a group"
        if parser is not None:
            raise parser.error(message, token)
        raise StilError(message)


# Timing of each table

def table_timing(program):
    """Times of each table and the role of every signal: clock, input or output."""
    clocks = set()
    for table in program.tables.values():
        for signal, waves in table["waves"].items():
            if any(len(sequence) == 2 and sequence[0][1] == "U" and sequence[1][1] == "D" for sequence in waves.values()):
                clocks.add(signal)
    timings = {}
    renders = {}
    for name, table in program.tables.items():
        force, strobe, rise, fall = set(), set(), set(), set()
        render = {}
        for signal, (signal_name, direction) in enumerate(program.signals):
            waves = table["waves"].get(signal, {})
            mapping = {}
            for character, sequence in waves.items():
                where = f"table {name}, signal {signal_name}, character {character}"
                events = [event for _, event in sequence]
                if direction == "Out":
                    if len(sequence) == 2 and sequence[0] == (0.0, "X") and sequence[1][1] in STROBE_EVENTS:
                        strobe.add(sequence[1][0])
                        mapping[character] = STROBE_EVENTS[sequence[1][1]]
                    elif len(sequence) == 1 and sequence[0][1] in STROBE_EVENTS:
                        strobe.add(sequence[0][0])
                        mapping[character] = STROBE_EVENTS[sequence[0][1]]
                    else:
                        raise StilError(f"{where}: output events {events} are not one strobe")
                elif signal in clocks:
                    if len(sequence) == 2 and events == ["U", "D"]:
                        rise.add(sequence[0][0])
                        fall.add(sequence[1][0])
                        mapping[character] = "P"
                    elif len(sequence) == 1 and events[0] in DRIVE_EVENTS:
                        rise.add(sequence[0][0])
                        mapping[character] = DRIVE_EVENTS[events[0]]
                    else:
                        raise StilError(f"{where}: clock events {events} are neither a level nor one pulse")
                else:
                    if len(sequence) == 1 and events[0] in DRIVE_EVENTS:
                        force.add(sequence[0][0])
                        mapping[character] = DRIVE_EVENTS[events[0]]
                    else:
                        raise StilError(f"{where}: input events {events} are not one drive")
            render[signal] = mapping
        for label, times in (("input force", force), ("output strobe", strobe), ("clock rise", rise),
                             ("clock fall", fall)):
            if len(times) != 1:
                found = ", ".join(f"{value:g} ns" for value in sorted(times)) or "none"
                raise StilError(f"table {name}: one {label} time expected, found {found}")
        timing = (table["period"], rise.pop(), force.pop(), fall.pop(), strobe.pop())
        period, rise_ns, force_ns, fall_ns, strobe_ns = timing
        if not (rise_ns == 0.0 and rise_ns < force_ns < fall_ns < strobe_ns < period):
            raise StilError(f"table {name}: the testbench needs clock rise at 0 < input force < clock fall < "
                            f"output strobe < period, found {rise_ns:g}, {force_ns:g}, {fall_ns:g}, "
                            f"{strobe_ns:g}, {period:g} ns")
        timings[name] = timing
        renders[name] = render
    return clocks, timings, renders


# Expansion into periods

class Context:
    """Signal values and table of the pattern or of one procedure call, with the events last rendered."""

    def __init__(self, count, values=None, table=None):
        self.values = list(values) if values is not None else [None] * count
        self.table = table
        self.parameters = {}
        self.rendered = None
        self.rendered_table = None
        self.dirty = set()


class Expander:
    def __init__(self, program, parts):
        self.program = program
        self.clocks, self.timings, self.renders = table_timing(program)
        self.count = len(program.signals)
        self.clock_columns = [index for index in range(self.count) if index in self.clocks]
        self.input_columns = [index for index, (_, direction) in enumerate(program.signals)
                              if direction == "In" and index not in self.clocks]
        self.output_columns = [index for index, (_, direction) in enumerate(program.signals) if direction == "Out"]
        self.columns = self.clock_columns + self.input_columns + self.output_columns
        self.column_of = {signal: position for position, signal in enumerate(self.columns)}
        self.inputs_start = len(self.clock_columns)
        self.outputs_start = self.inputs_start + len(self.input_columns)
        self.period = 0
        self.response = 0
        self.load_calls = 0
        self.load_procedures = {name for name, body in program.procedures.items()
                                if any(statement[0] == "Shift" for statement in body)}
        self.parts = parts
        self.annotated = {}
        self.unmasked = {}
        self.shifts = set()
        self.chain_data = set()
        self.compiled_items = {}
        self.patterns = 0
        self.captures = {}
        self.capturing = False

    def resolve(self, name, line):
        if name in self.program.groups:
            return self.program.groups[name]
        if name in self.program.index:
            return [self.program.index[name]]
        raise StilError(f"line {line}: {name} is neither a signal nor a group")

    def compiled(self, items):
        """Signals and data characters of an assignment list, checked once."""
        key = id(items)
        if key not in self.compiled_items:
            pairs = []
            for name, data, line in items:
                members = self.resolve(name, line)
                if len(data) != len(members):
                    raise StilError(f"line {line}: {name} has {len(members)} signals and {len(data)} characters "
                                    f"of data")
                pairs += [(member, character, name, line) for member, character in zip(members, data)]
            self.compiled_items[key] = (items, pairs)
        return self.compiled_items[key][1]

    def assign(self, context, items, consume):
        values = context.values
        dirty = context.dirty
        parameters = context.parameters
        for member, character, name, line in self.compiled(items):
            if character == "#":
                if not consume:
                    raise StilError(f"line {line}: # outside a procedure")
                slot = parameters.get(name) or parameters.get(self.program.signals[member][0])
                if slot is None:
                    raise StilError(f"line {line}: no parameter gives {self.program.signals[member][0]} its # data")
                text, position = slot
                if position >= len(text):
                    raise StilError(f"line {line}: the data of {name} is used up")
                slot[1] = position + 1
                character = text[position]
            if values[member] != character:
                values[member] = character
                dirty.add(member)

    def render(self, context, signal, line):
        value = context.values[signal]
        if value is None:
            raise StilError(f"line {line}: {self.program.signals[signal][0]} has no value in this vector")
        event = self.renders[context.table][signal].get(value)
        if event is None:
            raise StilError(f"line {line}: character {value} of {self.program.signals[signal][0]} "
                            f"is not in table {context.table}")
        return event

    def emit(self, context, line):
        if context.table is None:
            raise StilError(f"line {line}: vector before any W statement")

        # render only the signals assigned since the last vector of the same table
        if context.rendered is None or context.rendered_table != context.table:
            context.rendered = [self.render(context, signal, line) for signal in self.columns]
            context.rendered_table = context.table
        else:
            for signal in context.dirty:
                context.rendered[self.column_of[signal]] = self.render(context, signal, line)
        context.dirty.clear()
        rendered = context.rendered
        self.period += 1
        self.write(context.table, "".join(rendered[:self.inputs_start]),
                   "".join(rendered[self.inputs_start:self.outputs_start]), "".join(rendered[self.outputs_start:]))

    def write(self, table, clocks, inputs, outputs):
        if self.capturing:
            self.captures[self.response] = self.captures.get(self.response, 0) + 1
        compared = len(outputs) - outputs.count("X")
        self.unmasked[self.response] = self.unmasked.get(self.response, 0) + compared
        record = f"{table} {self.period} {self.response} {clocks} {inputs} "
        for part in self.parts:
            if part.takes(self):
                if part.masking(self):
                    part.write(record + "X" * len(outputs) + "\n", 0)
                else:
                    part.write(record + outputs + "\n", compared)

    def run(self, body, context, in_procedure):
        for kind, argument, line, label in body:
            if kind == "W":
                if argument not in self.program.tables:
                    raise StilError(f"line {line}: no WaveformTable {argument}")
                context.table = argument
            elif kind == "C":
                self.assign(context, argument, in_procedure)
            elif kind == "V":
                self.assign(context, argument, in_procedure)
                self.emit(context, line)
            elif kind == "Shift":
                self.shift(argument, context, line)
            elif kind == "Call":
                if in_procedure:
                    raise StilError(f"line {line}: a Call inside a procedure is not supported")
                self.call(argument, context, line, label)
            elif kind == "Ann":
                found = re.fullmatch(r"pattern (\d+), masked bits (\d+)(?:, .*)?", argument)
                if found:
                    self.annotated[int(found.group(1))] = int(found.group(2))

    def shift(self, body, context, line):
        used = {}
        for kind, argument, _, _ in body:
            if kind in ("V", "C"):
                for name, data, _ in argument:
                    for member, character in zip(self.resolve(name, line), data):
                        if character == "#":
                            key = name if name in context.parameters else self.program.signals[member][0]
                            used[key] = used.get(key, 0) + 1
            elif kind != "Ann":
                raise StilError(f"line {line}: only V, C and Ann statements are supported in a Shift")
        if not used:
            raise StilError(f"line {line}: a Shift without # data")
        counts = set()
        for key, step in used.items():
            if key not in context.parameters:
                raise StilError(f"line {line}: no parameter gives {key} its # data")
            text, position = context.parameters[key]
            left = len(text) - position
            if left % step:
                raise StilError(f"line {line}: {left} characters of {key} do not fill whole shifts")
            counts.add(left // step)
        if len(counts) != 1:
            raise StilError(f"line {line}: the scan data of one Shift gives {sorted(counts)} shifts; "
                            f"only equal lengths are supported")
        count = counts.pop()
        self.shifts.add(count)
        for _ in range(count):
            self.run(body, context, True)

    def call(self, argument, context, line, label):
        name, parameters = argument
        if name not in self.program.procedures:
            raise StilError(f"line {line}: no procedure {name}")
        local = Context(self.count, context.values, context.table)
        for key, data, parameter_line in parameters:
            if key not in self.program.index and key not in self.program.groups:
                raise StilError(f"line {parameter_line}: parameter {key} is neither a signal nor a group")
            local.parameters[key] = [data, 0]
        loading = name in self.load_procedures
        if loading:
            self.load_calls += 1
            if self.load_calls % PROGRESS == 1 and self.load_calls > 1:
                say(f"pattern {self.load_calls - 1:,} of {self.patterns:,}, {self.period:,} periods")
            if label is not None and label != f"pattern {self.load_calls}":
                raise StilError(f"line {line}: label {label!r} on load {self.load_calls}")
            self.check_chain_data(parameters, line)
            self.response = self.load_calls - 1
        else:
            if self.load_calls != self.response + 1:
                raise StilError(f"line {line}: capture {name} without a load before it")
            self.response = self.load_calls
        self.capturing = not loading
        try:
            self.run(self.program.procedures[name], local, True)
        except StilError as error:
            raise StilError(f"{error}, in {label or name} called at line {line}") from None
        self.capturing = False
        for key, (text, position) in local.parameters.items():
            if position != len(text):
                raise StilError(f"line {line}: {len(text) - position} characters of {key} left after {name}")

    def check_chain_data(self, parameters, line):
        given = {key: data for key, data, _ in parameters}
        for chain in self.program.chains:
            for key in (chain["ScanIn"], chain["ScanOut"]):
                if key not in given:
                    raise StilError(f"line {line}: no data for {key} of {chain['name']}")
                if len(given[key]) < chain["length"]:
                    raise StilError(f"line {line}: {len(given[key])} characters for {key}, ScanLength of "
                                    f"{chain['name']} is {chain['length']}")
                self.chain_data.add(len(given[key]))


# Parts

# A part starts from the precondition with every register and memory unknown.
# Its first load sets every scan flop, and the unload during that load belongs
# to the part before, so it is not compared. The macros stay unknown, which is
# safe because every bit that depends on them is masked in the program.
class Part:
    def __init__(self, number, total, first, last, path):
        self.number = number
        self.total = total
        self.first = first
        self.last = last
        self.path = path
        self.periods = 0
        self.compared = 0
        self.file = None

    def takes(self, expander):
        """A part takes the precondition, its own first load and every period up to its last unload."""
        if expander.load_calls == 0:
            return True
        if expander.response == expander.load_calls - 1:
            return self.first <= expander.load_calls and expander.response <= self.last
        return self.first <= expander.response <= self.last

    def masking(self, expander):
        return expander.load_calls == 0 or (expander.response == expander.load_calls - 1
                                            and expander.load_calls == self.first)

    def write(self, text, compared):
        self.file.write(text)
        self.periods += 1
        self.compared += compared


def header(program, expander, source, part):
    lines = [FORMAT, f"source {source}", f"part {part.number} {part.total}",
             f"patterns {part.first} {part.last}"]
    for name, (period, rise, force, fall, strobe) in expander.timings.items():
        lines.append(f"table {name} {period:g} {rise:g} {force:g} {fall:g} {strobe:g}")
    for label, columns in (("clocks", expander.clock_columns), ("inputs", expander.input_columns),
                           ("outputs", expander.output_columns)):
        lines.append(f"{label} {len(columns)}")
        lines += [program.signals[signal][0] for signal in columns]
    lines.append("periods")
    return "\n".join(lines) + "\n"


def continuing(body):
    """Patterns whose annotation makes them a later step of a macro pattern."""
    found = set()
    for kind, argument, _, _ in body:
        if kind == "Ann":
            match = re.fullmatch(r"pattern (\d+), masked bits \d+, .*\bstep (\d+) of \d+.*", argument)
            if match and int(match.group(2)) > 1:
                found.add(int(match.group(1)))
    return found


def count_patterns(program, body):
    loads = 0
    for kind, argument, _, _ in body:
        if kind == "Call" and any(statement[0] == "Shift" for statement in program.procedures.get(argument[0], [])):
            loads += 1
    return loads - 1


def split(patterns, parts, continuing=()):
    """Ranges of about equal size. A pattern that relies on the macro words of the one before it starts
    no part, so the boundary moves to the next pattern that does not."""
    parts = max(1, min(parts, patterns))
    starts = [1]
    for number in range(1, parts):
        start = 1 + round(number * patterns / parts)
        while start in continuing:
            start += 1
        if starts[-1] < start <= patterns:
            starts.append(start)
    ends = [start - 1 for start in starts[1:]] + [patterns]
    return list(zip(starts, ends))


def read_summary(path):
    values = {}
    masked = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "masked":
            masked[int(words[1])] = int(words[2])
        elif len(words) == 2:
            values[words[0]] = words[1]
    return values, masked


def check_summary(path, program, expander, patterns):
    """Counts that the pattern summary gives, against the expansion."""
    values, masked = read_summary(path)
    problems = []
    shifts = int(values.get("shift_clocks_per_pattern", -1))
    if int(values.get("patterns", -1)) != patterns:
        problems.append(f"summary gives {values.get('patterns')} patterns, the program has {patterns}")
    if expander.shifts != {shifts}:
        problems.append(f"summary gives {shifts} shift clocks, the program shifts {sorted(expander.shifts)}")
    captures = int(values.get("capture_clocks_total", patterns))
    if sum(expander.captures.values()) != captures:
        problems.append(f"{sum(expander.captures.values())} capture periods, the summary gives {captures}")
    expected_periods = 1 + patterns * shifts + captures + shifts
    if expander.period != expected_periods:
        problems.append(f"{expander.period} periods, the summary's counts give {expected_periods}")
    total = possible = 0
    for number in range(1, patterns + 1):
        width = pattern_width(program, expander, shifts, number)
        expected = width - masked.get(number, -width)
        if expander.unmasked.get(number, 0) != expected:
            problems.append(f"pattern {number}: {expander.unmasked.get(number, 0)} bits compared, the summary's "
                            f"masked count gives {expected}")
            break
        total += expander.unmasked.get(number, 0)
        possible += width
    else:
        if int(values.get("masked_bits_total", -1)) != possible - total:
            problems.append(f"{possible - total} bits masked, the summary gives {values.get('masked_bits_total')}")
    return problems


def pattern_width(program, expander, shifts, number):
    """Strobed bits of a pattern: its unload, and the outputs of each of its capture periods."""
    outputs = len(expander.output_columns) - len(program.chains)
    return len(program.chains) * shifts + outputs * expander.captures.get(number, 0)


def vectors(args):
    source = Path(args.stil)
    if not source.is_file():
        fail(f"no STIL file {source}")
    text = source.read_text()
    say(f"reading {source}, {len(text):,} bytes")
    try:
        program = Parser(tokenize(text), source.name).program()
        if len(program.executed) != 1:
            raise StilError(f"one PatternExec expected, found {len(program.executed)}")
        burst = program.executed[0]
        if burst not in program.bursts:
            raise StilError(f"PatternExec names {burst}, which is no PatternBurst")
        listed = program.bursts[burst]
        if len(listed) != 1 or listed[0] not in program.patterns:
            raise StilError(f"PatternBurst {burst} must list exactly one Pattern of the file")
        if not program.chains:
            raise StilError("no ScanStructures")
        body = program.patterns[listed[0]]
        patterns = count_patterns(program, body)
        if patterns < 1:
            raise StilError(f"Pattern {listed[0]} holds no pattern between its loads")
        say(f"{len(program.signals)} signals, {len(program.chains)} chains, tables {', '.join(program.tables)}, "
            f"{patterns:,} patterns")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        ranges = split(patterns, args.parts, continuing(body))
        parts = [Part(number, len(ranges), first, last, out / f"part{number}.vec")
                 for number, (first, last) in enumerate(ranges, 1)]
        expander = Expander(program, parts)
        expander.patterns = patterns
        for part in parts:
            part.file = open(part.path.with_suffix(".vec.part"), "w", buffering=1 << 20)
            part.file.write(header(program, expander, source.resolve(), part))

        # expand the pattern block into periods
        expander.run(body, Context(expander.count), False)
        if expander.load_calls != patterns + 1 or expander.response != patterns:
            raise StilError(f"the pattern block ends after {expander.load_calls} loads and {expander.response} "
                            f"captures")
        if len(expander.chain_data) != 1:
            raise StilError(f"scan data lengths differ between loads: {sorted(expander.chain_data)}")
    except StilError as error:
        fail(str(error))

    # check the masks against the annotations and the summary
    length = expander.chain_data.pop()
    for number, masked in sorted(expander.annotated.items()):
        width = pattern_width(program, expander, length, number)
        if expander.unmasked.get(number, 0) != width - masked:
            fail(f"pattern {number}: {width - expander.unmasked.get(number, 0)} bits masked, its annotation "
                 f"gives {masked}")
    if args.summary:
        if not Path(args.summary).is_file():
            fail(f"no pattern summary {args.summary}")
        problems = check_summary(args.summary, program, expander, patterns)
        if problems:
            fail("; ".join(problems))
        say(f"periods and masks agree with {args.summary}")

    # close the parts and check that every bit is compared once
    compared = sum(value for number, value in expander.unmasked.items() if number > 0)
    lines = [f"# part file first_pattern last_pattern periods compared_bits"]
    for part in parts:
        part.file.write(f"end {part.periods} {part.compared}\n")
        part.file.close()
        part.path.with_suffix(".vec.part").replace(part.path)
        say(f"part {part.number}: patterns {part.first} to {part.last}, {part.periods:,} periods, "
            f"{part.compared:,} bits compared, {part.path}")
        lines.append(f"{part.number} {part.path} {part.first} {part.last} {part.periods} {part.compared}")
    if sum(part.compared for part in parts) != compared:
        fail(f"the parts compare {sum(part.compared for part in parts):,} bits, the program has {compared:,}")
    if compared == 0:
        fail("no bit of the program is compared")
    lines.append(f"total {expander.period} {compared}")
    (out / "parts.txt").write_text("\n".join(lines) + "\n")
    say(f"{expander.period:,} tester periods, {compared:,} bits compared, {len(parts)} parts")


# Fault sites

def cell_pins(verilog):
    """Input and output pins of every cell of the kit's Verilog models."""
    pins = {}
    text = Path(verilog).read_text()
    for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, _, body = found.groups()
        directions = {}
        for statement in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.MULTILINE):
            for pin in statement.group(2).split(","):
                directions[pin.strip()] = statement.group(1)
        pins[name] = directions
    return pins


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def fault(args):
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    if args.value not in ("0", "1"):
        fail(f"stuck value {args.value} is neither 0 nor 1")
    text = netlist.read_text()
    token = identifier(args.instance)
    found = list(re.finditer(r"^(\s*)(\w+)\s+" + re.escape(token.strip()) + r"\s*\((.*?)\);", text,
                             re.MULTILINE | re.DOTALL))
    if len(found) != 1:
        fail(f"{len(found)} instances named {args.instance} in {netlist}")
    instance = found[0]
    cell = instance.group(2)
    directions = cell_pins(args.cells).get(cell)
    if directions is None:
        fail(f"{args.instance} is a {cell}, which the cell models do not define")
    if args.pin not in directions:
        fail(f"{cell} has no pin {args.pin}")
    connection = re.search(r"\." + re.escape(args.pin) + r"\(\s*(\{.*?\}|[^()]*?)\s*\)", instance.group(3),
                           re.DOTALL)
    if connection is None or not connection.group(1).strip():
        fail(f"pin {args.pin} of {args.instance} is not connected")
    net = connection.group(1)
    if net.startswith("\\") and not net.endswith(" "):
        net += " "
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    fault_netlist = netlist
    value = f"1'b{args.value}"
    direction = directions[args.pin]

    # Force an output pin where it stands, which holds its whole net. An input
    # pin gets a net of its own first, because the simulator joins a port with
    # the net outside it, so a force on the port would hold every pin of the net.
    if direction == "output":
        site = f"dut.{token}.{args.pin}"
        kind = f"output pin, net {net.strip()}"
    else:
        start, end = instance.span(3)
        pin_start, pin_end = connection.span(1)
        body = instance.group(3)
        rewired = body[:pin_start] + FAULT_NET + body[pin_end:]
        declaration = f"wire {FAULT_NET};\n  assign {FAULT_NET} = {net};\n  "
        copy = text[:instance.start(2)] + declaration + text[instance.start(2):start] + rewired + text[end:]
        fault_netlist = out / "fault_netlist.v"
        fault_netlist.write_text(copy)
        site = f"dut.{FAULT_NET}"
        kind = f"input pin on a net of its own, branch of {net.strip()}"
    description = f"{args.instance}/{args.pin} stuck at {args.value}, {kind}"
    include = [
        "// Stuck-at fault of one cell pin",
        "",
        f"`define PORLOCK_FAULT_SITE {site}",
        f"`define PORLOCK_FAULT_VALUE {value}",
        f"`define PORLOCK_FAULT_NAME \"{description.replace(chr(92), chr(92) * 2)}\"",
    ]
    (out / "porlock_pattern_fault.svh").write_text("\n".join(include) + "\n")
    (out / "fault.txt").write_text(f"netlist {fault_netlist}\ncell {cell}\ndirection {direction}\n")
    print(f"{description}, cell {cell}", flush=True)


# Fault runs

RESULTS = re.compile(r"results: periods (\d+) compared (\d+) mismatches (\d+) first_mismatch_pattern (\d+)")
VERDICT = re.compile(r"PATTERN (PASS|FAIL): (.*)")


def read_parts(path):
    source = Path(path)
    if not source.is_file():
        fail(f"no part list {path}")
    parts = []
    total = None
    for line in source.read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "total" and len(words) == 3 and all(word.isdigit() for word in words[1:]):
            total = (int(words[1]), int(words[2]))
        elif len(words) == 6 and all(words[index].isdigit() for index in (0, 2, 3, 4, 5)):
            parts.append({"number": int(words[0]), "path": words[1], "first": int(words[2]), "last": int(words[3]),
                          "periods": int(words[4]), "compared": int(words[5])})
        else:
            fail(f"{path}: {line!r} is neither a part nor the total")
    if total is None or not parts:
        fail(f"{path} has no parts or no total")
    return parts, total


def read_rows(path, count, what):
    source = Path(path)
    if not source.is_file():
        fail(f"no {what} list {path}")
    rows = []
    for number, line in enumerate(source.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != count:
            fail(f"{path}: line {number} has {len(words)} words, a {what} line has {count}")
        rows.append(words)
    if not rows:
        fail(f"{path} lists no {what}")
    return rows


def plan(args):
    parts, _ = read_parts(args.parts)
    patterns = parts[-1]["last"]
    first_of = {}
    for instance, pin, value, first in read_rows(args.detection, 4, "detection"):
        key = (instance, pin, value)
        if key in first_of:
            fail(f"{args.detection}: {instance} {pin} {value} is listed twice")
        if not first.isdigit():
            fail(f"{args.detection}: {instance} {pin} {value}: first pattern {first} is no number")
        first_of[key] = int(first)

    # list the faults, then their runs, longest first
    lines = []
    tasks = []
    listed = set()
    for number, (unit, instance, pin, value, verdict) in enumerate(read_rows(args.faults, 5, "fault"), 1):
        key = (instance, pin, value)
        name = f"{instance} {pin} {value}"
        if key in listed:
            fail(f"{args.faults}: {name} is listed twice")
        listed.add(key)
        if value not in ("0", "1"):
            fail(f"{args.faults}: {name}: stuck value {value} is neither 0 nor 1")
        if key not in first_of:
            fail(f"{name} has no line in {args.detection}")
        first = first_of[key]
        if verdict == "detected" and not 1 <= first <= patterns:
            fail(f"{name} is detected, but its first pattern is {first}, not one of 1 to {patterns}")
        if verdict == "undetectable" and first != 0:
            fail(f"{name} is undetectable, but {args.detection} gives it pattern {first}")
        if verdict not in ("detected", "undetectable"):
            fail(f"{name}: class {verdict} is neither detected nor undetectable")
        lines.append(f"fault {number} {unit} {instance} {pin} {value} {verdict} {first}")
        for part in parts:
            if verdict == "detected" and part["first"] > first:
                break
            stop = first if verdict == "detected" and first <= part["last"] else 0
            share = (stop - part["first"] + 1) / (part["last"] - part["first"] + 1) if stop else 1.0
            tasks.append((-part["periods"] * share, number, part["number"], part["path"], stop))
    unknown = sorted(set(first_of) - listed)
    if unknown:
        fail(f"{len(unknown)} lines of {args.detection} name no fault of {args.faults}, the first {' '.join(unknown[0])}")
    for _, number, part, vector_file, stop in sorted(tasks):
        lines.append(f"task {number} {part} {vector_file} {stop}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    detected = sum(1 for line in lines if line.startswith("fault ") and " detected " in line)
    say(f"{len(listed)} faults, {detected} detected and {len(listed) - detected} undetectable, {len(tasks)} runs "
        f"on {len(parts)} parts")


def read_run(log):
    """Exit, time, results and verdict of one simulation."""
    run = {"ok": False, "seconds": 0.0, "results": None, "reason": ""}
    status = log.with_suffix(".status")
    words = status.read_text().split() if status.is_file() else []
    if len(words) != 2:
        run["reason"] = "no run status"
        return run
    run["seconds"] = float(words[1])
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    verdicts = [found for found in (VERDICT.fullmatch(line.strip()) for line in lines) if found]
    for line in lines:
        found = RESULTS.fullmatch(line.strip())
        if found:
            run["results"] = tuple(int(group) for group in found.groups())
    if words[0] == "timeout":
        run["reason"] = f"timed out after {run['seconds']:.0f} s"
    elif not verdicts:
        run["reason"] = f"no verdict, exit {words[0]}"
    elif verdicts[-1].group(1) == "FAIL":
        run["reason"] = verdicts[-1].group(2)
    elif words[0] != "0":
        run["reason"] = f"simulator exit {words[0]} after a PASS"
    elif run["results"] is None:
        run["reason"] = "no results line"
    else:
        run["ok"] = True
    return run


def report(label, message):
    print(f"{label}: {message}", flush=True)


def results(args):
    parts, (_, program_compared) = read_parts(args.parts)
    periods = compared = mismatches = 0
    firsts = []
    problems = []
    for part in parts:
        run = read_run(Path(args.runs) / f"part{part['number']}.log")
        part_periods, part_compared, part_mismatches, first = run["results"] or (0, 0, 0, 0)
        periods += part_periods
        compared += part_compared
        mismatches += part_mismatches
        if first:
            firsts.append(first)
        if run["results"] and (part_periods, part_compared) != (part["periods"], part["compared"]):
            run["ok"] = False
            run["reason"] = (f"{part_periods:,} periods and {part_compared:,} bits, the vector file holds "
                             f"{part['periods']:,} and {part['compared']:,}")
        if not run["ok"]:
            problems.append(f"part {part['number']}: {run['reason']}")
        report(args.label, f"part {part['number']}: patterns {part['first']} to {part['last']}, {part_periods:,} "
               f"periods, {part_compared:,} bits compared, {part_mismatches:,} mismatches, "
               f"{'PASS' if run['ok'] else 'FAIL'}, {run['seconds']:.0f} s")
    if compared != program_compared:
        problems.append(f"{compared:,} bits compared, the program has {program_compared:,}")
    for problem in problems:
        report(args.label, problem)
    first = f", the first in pattern {min(firsts)}" if firsts else ""
    report(args.label, f"{'FAIL' if problems else 'PASS'}, {periods:,} periods, {compared:,} bits compared, "
           f"{mismatches:,} mismatches{first}, {len(parts)} parts, {args.threads} threads, {args.seconds} s")
    sys.exit(1 if problems else 0)


def fault_results(args):
    faults = {}
    for line in Path(args.plan).read_text().splitlines():
        words = line.split()
        if words[0] == "fault":
            faults[int(words[1])] = {"words": words[2:], "runs": []}
        else:
            faults[int(words[1])]["runs"].append(int(words[2]))
    header = ["fault", "unit", "instance", "pin", "value", "class", "expected", "seen", "mismatches", "runs",
              "seconds", "result"]
    rows = [header]
    failed = []
    runs = 0
    for number, fault in sorted(faults.items()):
        unit, instance, pin, value, verdict, first = fault["words"]
        folder = Path(args.runs) / f"fault{number}"
        outcomes = [read_run(folder / f"part{part}.log") for part in fault["runs"]]
        runs += len(outcomes)
        seen = min((run["results"][3] for run in outcomes if run["results"] and run["results"][3]), default=0)
        mismatches = sum(run["results"][2] for run in outcomes if run["results"])
        reasons = [run["reason"] for run in outcomes if not run["ok"]]
        site = folder / "site.log"
        if not (folder / "porlock_pattern_fault.svh").is_file():
            reasons.insert(0, "no fault site" + (f": {site.read_text().strip()}" if site.is_file() else ""))
        if verdict == "detected" and seen != int(first):
            reasons.append(f"first mismatch in pattern {seen}, expected {first}" if seen else
                           f"no mismatch up to pattern {first}")
        if verdict == "undetectable" and mismatches:
            reasons.append(f"{mismatches} mismatches, the first in pattern {seen}")
        if reasons:
            failed.append(f"fault {number} ({instance} {pin} {value}): {reasons[0]}")
        seconds = sum(run["seconds"] for run in outcomes)
        rows.append([str(number), unit, instance, pin, value, verdict, first if first != "0" else "-",
                     str(seen) if seen else "none", f"{mismatches:,}", str(len(outcomes)), f"{seconds:.0f}",
                     "FAIL" if reasons else "PASS"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        report(args.label, "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for problem in failed:
        report(args.label, problem)
    detected = sum(1 for fault in faults.values() if fault["words"][4] == "detected")
    report(args.label, f"{'FAIL' if failed else 'PASS'}, {len(faults)} faults ({detected} detected, "
           f"{len(faults) - detected} undetectable), {len(faults) - len(failed)} as listed, {len(failed)} failed, "
           f"{runs} runs, {args.threads} threads, {args.seconds} s")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="Vector files and fault sites for the pattern simulation")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("vectors", help="write the periods of a STIL program in parts")
    command.add_argument("stil")
    command.add_argument("--out", required=True)
    command.add_argument("--parts", type=int, default=1)
    command.add_argument("--summary", help="pattern summary to check the counts against")
    command = commands.add_parser("results", help="add up the runs of the parts")
    command.add_argument("--parts", required=True, help="parts.txt of the vector files")
    command.add_argument("--runs", required=True, help="folder of the logs")
    command.add_argument("--label", default="pattern-sim")
    command.add_argument("--threads", default="1")
    command.add_argument("--seconds", default="0")
    command = commands.add_parser("plan", help="list the runs of each fault")
    command.add_argument("--faults", required=True, help="lines: unit instance pin value class")
    command.add_argument("--detection", required=True, help="lines: instance pin value first_pattern")
    command.add_argument("--parts", required=True, help="parts.txt of the vector files")
    command.add_argument("--out", required=True)
    command = commands.add_parser("fault-results", help="judge the runs of each fault")
    command.add_argument("--plan", required=True)
    command.add_argument("--runs", required=True, help="folder with a folder for each fault")
    command.add_argument("--label", default="pattern-faults")
    command.add_argument("--threads", default="1")
    command.add_argument("--seconds", default="0")
    command = commands.add_parser("fault", help="write the force of one stuck-at fault")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True, help="the kit's cell models")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--value", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "vectors":
        if args.parts < 1:
            fail("--parts must be 1 or more")
        vectors(args)
    elif args.command == "fault":
        fault(args)
    elif args.command == "plan":
        plan(args)
    elif args.command == "results":
        results(args)
    else:
        fault_results(args)


if __name__ == "__main__":
    main()
