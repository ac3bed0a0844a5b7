# Stimulus and testbench log syntax

import re


class FormatError(Exception):
    pass


def _hex(text):
    if not re.fullmatch(r"[0-9a-fA-F]+", text):
        raise FormatError("not a hex number: %r" % text)
    return int(text, 16)


def _dec(text):
    if not re.fullmatch(r"[+-]?[0-9]+", text):
        raise FormatError("not a decimal number: %r" % text)
    return int(text)


def _bit(text):
    value = _dec(text)
    if value not in (0, 1):
        raise FormatError("expected 0 or 1: %r" % text)
    return value


def _payload(text):
    if len(text) % 2 or not re.fullmatch(r"[0-9a-fA-F]*", text):
        raise FormatError("payload is not a byte string in hex")
    return bytes.fromhex(text)


def _queue_or_all(text):
    return "all" if text == "all" else _dec(text)


def _lane_or_all(text):
    if text == "all":
        return text
    value = _dec(text)
    if not 0 <= value <= 3:
        raise FormatError("lane out of range: %r" % text)
    return value


def _name(text):
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", text):
        raise FormatError("bad mark name: %r" % text)
    return text


# name: (required argument parsers, optional argument parsers)
COMMANDS = {
    "at": ([_dec], []),
    "wait": ([_dec], []),
    "mark": ([_name], [_dec]),
    "spi_write": ([_hex, _hex], []),
    "spi_write_background": ([_hex, _hex], []),
    "spi_read": ([_hex, _hex, _hex], []),
    "spi_read_log": ([_hex], []),
    "spi_poll": ([_hex, _hex, _hex, _dec], []),
    "frame": ([_dec, _dec, _dec, _bit, _dec, _payload], []),
    "frame_cut": ([_dec, _dec, _dec, _dec, _dec, _payload], []),
    "frame_repeat": ([_dec, _dec, _dec, _dec, _bit, _dec, _payload], []),
    "credit_window": ([_queue_or_all, _dec], []),
    "credit_pause": ([_bit], []),
    "credit_clock": ([_bit], []),
    "credit_corrupt": ([_dec], []),
    "ingress_clock": ([_bit], []),
    "ingress_train": ([_dec], []),
    "ingress_slip": ([_lane_or_all, _dec, _dec], []),
    "ingress_ppm": ([_dec], []),
    "credit_ppm": ([_dec], []),
    "sram_flip": ([_hex, _dec], [_dec]),
    "expect_latency": ([_dec, _dec], []),
    "probe": ([_dec, _dec], [_dec]),
    "sample": ([_dec, _hex], [_hex] * 31),
    "sample_stop": ([], []),
    "drain": ([_dec], []),
    "end": ([], []),
}

# commands outside the base format of the verification formats section
EXTENSIONS = ("wait", "mark", "spi_write_background", "frame_cut", "credit_corrupt",
              "ingress_train", "frame_repeat", "probe", "sample", "sample_stop", "ingress_slip",
              "spi_poll")


class Command:
    def __init__(self, name, args, line=0):
        self.name = name
        self.args = list(args)
        self.line = line

    def __repr__(self):
        return "Command(%r, %r)" % (self.name, self.args)

    def text(self):
        return format_command(self.name, self.args)


def parse_command(text, line=0):
    fields = text.split()
    if not fields:
        return None
    name = fields[0]
    if name not in COMMANDS:
        raise FormatError("line %d: unknown command %r" % (line, name))
    required, optional = COMMANDS[name]
    values = fields[1:]
    if name == "frame" or name == "frame_cut":
        # a zero-length payload leaves the last field empty
        if len(values) == 5:
            values.append("")
    if name == "frame_repeat" and len(values) == 6:
        values.append("")
    if not len(required) <= len(values) <= len(required) + len(optional):
        raise FormatError("line %d: %s takes %d arguments" % (line, name, len(required)))
    try:
        args = [parse(value) for parse, value in zip(required + optional, values)]
    except FormatError as error:
        raise FormatError("line %d: %s" % (line, error)) from None
    if name in ("frame", "frame_cut") and len(args[5]) != args[2]:
        raise FormatError("line %d: payload holds %d bytes, length says %d"
                          % (line, len(args[5]), args[2]))
    if name == "frame_repeat" and (args[0] < 1 or len(args[6]) != args[3]):
        raise FormatError("line %d: frame_repeat needs a count of at least 1 and a payload of its length"
                          % line)
    if name == "sram_flip" and not all(0 <= bit < 72 for bit in args[1:]):
        raise FormatError("line %d: SRAM word bits are 0..71" % line)
    return Command(name, args, line)


def parse_stimulus(text):
    commands = []
    for number, raw in enumerate(text.splitlines(), 1):
        body = raw.split("#", 1)[0]
        command = parse_command(body, number)
        if command is not None:
            commands.append(command)
    if not commands or commands[-1].name != "end":
        raise FormatError("stimulus must finish with end")
    return commands


HEX_FIELDS = {
    "spi_write": (0, 1), "spi_write_background": (0, 1), "spi_read": (0, 1, 2),
    "spi_read_log": (0,), "spi_poll": (0, 1, 2), "sram_flip": (0,), "sample": tuple(range(1, 33)),
}
HEX_WIDTH = {"spi_write": (4, 8), "spi_write_background": (4, 8), "spi_read": (4, 8, 8),
             "spi_poll": (4, 8, 8),
             "spi_read_log": (4,), "sram_flip": (5,), "sample": (0,) + (4,) * 32}


def format_command(name, args):
    fields = [name]
    for index, value in enumerate(args):
        if isinstance(value, (bytes, bytearray)):
            fields.append(bytes(value).hex())
        elif index in HEX_FIELDS.get(name, ()):
            fields.append("%0*x" % (HEX_WIDTH[name][index], value))
        else:
            fields.append(str(value))
    return " ".join(fields)


# testbench log

def _time(text):
    if not re.fullmatch(r"[0-9]+(\.[0-9]*)?", text):
        raise FormatError("not a time in ns: %r" % text)
    return float(text)


def parse_log_line(text):
    fields = text.split()
    if not fields:
        raise FormatError("empty line")
    kind = fields[0]
    rest = fields[1:]
    if kind == "packet":
        if len(rest) not in (5, 6):
            raise FormatError("packet takes 6 fields")
        payload = _payload(rest[5] if len(rest) == 6 else "")
        record = {"time": _time(rest[0]), "link": _dec(rest[1]), "queue": _dec(rest[2]),
                  "length": _dec(rest[3]), "error": _bit(rest[4]), "payload": payload}
        if record["length"] != len(payload):
            raise FormatError("packet length %d but %d payload bytes"
                              % (record["length"], len(payload)))
        return kind, record
    if kind == "partial":
        if len(rest) != 5:
            raise FormatError("partial takes 5 fields")
        return kind, {"time": _time(rest[0]), "link": _dec(rest[1]), "queue": _dec(rest[2]),
                      "cells": _dec(rest[3]), "payload": _payload(rest[4])}
    if kind == "resumed":
        if len(rest) != 3:
            raise FormatError("resumed takes 3 fields")
        return kind, {"time": _time(rest[0]), "link": _dec(rest[1]), "queue": _dec(rest[2])}
    if kind == "cell_error":
        if len(rest) < 2:
            raise FormatError("cell_error takes a time, a link and a text")
        return kind, {"time": _time(rest[0]), "link": _dec(rest[1]), "text": " ".join(rest[2:])}
    if kind == "read":
        if len(rest) != 2:
            raise FormatError("read takes 2 fields")
        return kind, {"address": _hex(rest[0]), "data": _hex(rest[1])}
    if kind == "latency":
        # a measurement whose first cell never came ends the run open, its time a lower bound
        if len(rest) != 5:
            raise FormatError("latency takes a time, the frame's end after the last byte, the measurement, "
                              "the queue and the first cell's sequence number or open")
        record = {"ns": _time(rest[0]), "frame_end": _time(rest[1]), "measurement": _dec(rest[2]),
                  "queue": _dec(rest[3]), "open": rest[4] == "open"}
        record["sequence"] = None if record["open"] else _dec(rest[4])
        return kind, record
    if kind == "mark":
        if len(rest) != 2:
            raise FormatError("mark takes 2 fields")
        return kind, {"time": _time(rest[0]), "name": _name(rest[1])}
    if kind == "sample":
        if len(rest) != 3:
            raise FormatError("sample takes 3 fields")
        return kind, {"time": _time(rest[0]), "address": _hex(rest[1]), "data": _hex(rest[2])}
    if kind == "cells":
        if len(rest) != 5:
            raise FormatError("cells takes 5 fields")
        return kind, {"time": _time(rest[0]), "cells": [_dec(field) for field in rest[1:]]}
    if kind == "inject":
        # the write that took an ECC_INJECT flip: time, memory, then the fields of that memory; a take is
        # the number of the writer's page take since the core reset that handed out the page named
        fields = {0: ("address", "take"), 2: ("index", "push", "page", "take"),
                  3: ("index", "count", "page", "take"), 4: ("page", "next", "take", "next_take"),
                  5: ("entry", "push", "queue", "page", "take", "ahead"), 6: ("page",), 7: ("index",)}
        fields[8] = fields[9] = fields[5]
        if len(rest) < 2:
            raise FormatError("inject takes a time and a memory")
        memory = _dec(rest[1])
        if memory not in fields or len(rest) != 2 + len(fields[memory]):
            raise FormatError("inject of memory %s takes %d fields" % (rest[1], len(fields.get(memory, ()))))
        record = {"time": _time(rest[0]), "memory": memory}
        for name, text in zip(fields[memory], rest[2:]):
            record[name] = _hex(text) if name == "address" else _dec(text)
        return kind, record
    if kind == "inject_pop":
        # the read of a flipped free-structure word, a FIFO pop or a pop of the pool's free list: the
        # page, descriptor or pool entry that its inject line named
        if len(rest) != 3:
            raise FormatError("inject_pop takes a time, a memory and the word's page, descriptor or entry")
        memory = _dec(rest[1])
        if memory not in (5, 6, 7, 8, 9):
            raise FormatError("inject_pop of memory %s" % rest[1])
        return kind, {"time": _time(rest[0]), "memory": memory, "item": _dec(rest[2])}
    if kind == "sram_read":
        if len(rest) != 2:
            raise FormatError("sram_read takes a time and an address")
        return kind, {"time": _time(rest[0]), "address": _hex(rest[1])}
    if kind == "tb_error":
        return kind, {"text": " ".join(rest)}
    if kind == "done":
        if rest:
            raise FormatError("done takes no fields")
        return kind, {}
    raise FormatError("unknown line kind %r" % kind)
