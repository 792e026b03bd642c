import random
import shlex
from dataclasses import dataclass

from .gcm_engine_model import (DESC_WIDTH, KIND_NAMES, REGISTER_ADDRESSES,
                               Engine, Patch, Segment, kind_for, make_descriptor)

RESPONSE_NAMES = {0: "OKAY", 2: "SLVERR"}
DEFAULT_NONCE = "cafebabefacedbaddecaf888"


class TrafficError(Exception):
    pass


@dataclass
class MessageText:
    conn: int
    slot: int
    aes256: bool
    nonce: bytes
    session_id: int
    plaintext: bytes


# PARSING HELPERS

def number(text):
    return int(text, 0)


def options(words):
    result = {}
    for word in words:
        name, equals, value = word.partition("=")
        if not equals:
            raise TrafficError(f"expected NAME=VALUE, got '{word}'")
        result[name] = value
    return result


def message_data(spec, length):
    if spec == "pattern":
        return bytes(index & 0xFF for index in range(length))
    if spec.startswith("random:"):
        return random.Random(number(spec[7:])).randbytes(length)
    data = bytes.fromhex(spec)
    if len(data) != length:
        raise TrafficError(f"data has {len(data)} bytes, message has {length}")
    return data


def register_address(text):
    if text.upper() in REGISTER_ADDRESSES:
        return REGISTER_ADDRESSES[text.upper()]
    return number(text)


def hex_field(value, bits):
    return f"0x{value:0{(bits + 3) // 4}x}"


# PRINTING

def print_segment(segment, write):
    descriptor = segment.descriptor
    kind = KIND_NAMES[descriptor.kind]
    retx = " retransmitted" if descriptor.retx else ""
    write(f"segment conn {descriptor.conn} slot {descriptor.slot} {kind}{retx} "
          f"offset {descriptor.effective_offset} length {descriptor.length} "
          f"beats {len(segment.beats)}")
    write(f"  desc_data {hex_field(descriptor.pack(), DESC_WIDTH)}")
    write(f"  tuser {hex_field(segment.tuser, 51)} tid free")
    if segment.header is not None:
        note = "" if segment.signature_specified else " (Signature bytes 4 to 19 unspecified)"
        write(f"  header {segment.header.hex()}{note}")
    for index, beat in enumerate(segment.beats):
        write(f"  beat {index} tdata {hex_field(beat.tdata, 128)} "
              f"tkeep 0x{beat.keep:04x} tlast {int(beat.last)}")
    state = segment.saved_state
    if state is not None:
        if state.specified:
            write(f"  save done {state.done} y {state.y.hex()} partial {state.partial.hex()}")
            write(f"  sv_data {hex_field((descriptor.conn << 384) | state.pack(), 392)}")
        else:
            write(f"  save done {state.done}, GHASH and partial block unspecified")


def print_patch(patch, write):
    if patch.tag is None:
        write(f"patch conn {patch.conn} slot {patch.slot} tag unspecified")
        return
    write(f"patch conn {patch.conn} slot {patch.slot} tag {patch.tag.hex()}")
    write(f"  patch_data {hex_field(patch.pack(), 152)}")


def print_produced(produced, write):
    for item in produced:
        if isinstance(item, Segment):
            print_segment(item, write)
        elif isinstance(item, Patch):
            print_patch(item, write)


# COMMANDS

def run_traffic(lines, write=print):
    engine = Engine()
    messages = {}

    for line_number, line in enumerate(lines, 1):
        words = shlex.split(line, comments=True)
        if not words:
            continue
        command, arguments = words[0], words[1:]
        try:
            run_command(engine, messages, command, arguments, write)
        except (TrafficError, ValueError, KeyError, IndexError) as error:
            raise TrafficError(f"line {line_number}: {error}") from error

    print_produced(engine.run(), write)
    for descriptor in engine.pending:
        write(f"waiting conn {descriptor.conn} slot {descriptor.slot} "
              f"offset {descriptor.offset}: payload beats missing")
    return engine


def run_command(engine, messages, command, arguments, write):
    if command == "key":
        conn = number(arguments[0])
        key = bytes.fromhex(arguments[1])
        settings = options(arguments[2:])
        hash_subkey = bytes.fromhex(settings["hash"]) if "hash" in settings else None
        response = engine.program_key(conn, key, hash_subkey)
        write(f"key conn {conn} aes{8 * len(key)} {RESPONSE_NAMES[response]}")

    elif command == "message":
        name = arguments[0]
        settings = options(arguments[1:])
        length = number(settings["length"])
        messages[name] = MessageText(
            conn=number(settings["conn"]),
            slot=number(settings["slot"]),
            aes256=settings.get("aes", "128") == "256",
            nonce=bytes.fromhex(settings.get("nonce", DEFAULT_NONCE)),
            session_id=number(settings.get("session", "0")),
            plaintext=message_data(settings.get("data", "pattern"), length))

    elif command in ("segment", "retransmit"):
        message = messages[arguments[0]]
        offset = number(arguments[1])
        length = number(arguments[2])
        settings = options(arguments[3:])
        total = len(message.plaintext)
        if "kind" in settings:
            kind = KIND_NAMES.index(settings["kind"])
        else:
            kind = kind_for(offset, length, total)
        descriptor = make_descriptor(message.conn, message.slot, kind, offset, length,
                                     total, message.nonce, message.session_id,
                                     message.aes256, command == "retransmit")
        data = message.plaintext[offset:offset + length]
        data += bytes(length - len(data))
        if not engine.send(descriptor, data):
            write(f"dropped conn {message.conn} slot {message.slot}: length 0")

    elif command == "run":
        print_produced(engine.run(), write)

    elif command == "read":
        address = register_address(arguments[0])
        value, response = engine.read_reg(address)
        shown = "unpredicted" if value is None else f"0x{value:08x}"
        write(f"read {arguments[0]} {shown} {RESPONSE_NAMES[response]}")

    elif command == "write":
        address = register_address(arguments[0])
        settings = options(arguments[2:])
        response = engine.write_reg(address, number(arguments[1]),
                                    number(settings.get("strb", "0xf")))
        write(f"write {arguments[0]} {RESPONSE_NAMES[response]}")

    elif command == "reset":
        if arguments[0] == "core":
            engine.reset_core()
        elif arguments[0] == "axil":
            engine.reset_axil()
        else:
            raise TrafficError(f"unknown reset '{arguments[0]}'")
        write(f"reset {arguments[0]}")

    else:
        raise TrafficError(f"unknown command '{command}'")
