import re
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from .aes import cipher_for
from .gcm import (counter_block, ghash_update, keystream, length_block,
                  xor_bytes, zero_pad)


class ModelError(Exception):
    pass


# SHARED PACKAGE

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "gcm_pkg.sv"


def read_package(path=PACKAGE_PATH):
    text = Path(path).read_text()
    pattern = r"localparam\s+(?:int|logic\s*\[\d+:\d+\])\s+(\w+)\s*=\s*(?:\d+'d)?(\d+)\s*;"
    return {name: int(value) for name, value in re.findall(pattern, text)}


# DESCRIPTOR

KIND_SINGLE = 0
KIND_FIRST = 1
KIND_MIDDLE = 2
KIND_LAST = 3
KIND_NAMES = ("single", "first", "middle", "last")

DESC_WIDTH = 260
DESC_FIELDS = (
    ("conn", 0, 8),
    ("slot", 8, 8),
    ("kind", 16, 2),
    ("retx", 18, 1),
    ("aes256", 19, 1),
    ("offset", 20, 32),
    ("length", 52, 16),
    ("msg_len", 68, 32),
    ("nonce", 100, 96),
    ("session_id", 196, 64),
)


@dataclass(frozen=True)
class Descriptor:
    conn: int
    slot: int
    kind: int
    retx: bool
    aes256: bool
    offset: int
    length: int
    msg_len: int
    nonce: bytes
    session_id: int

    def __post_init__(self):
        if len(self.nonce) != 12:
            raise ValueError("nonce must be 12 bytes")
        for name, _, width in DESC_FIELDS:
            value = self.field_value(name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor field {name} out of range: {value}")

    def field_value(self, name):
        if name == "nonce":
            return int.from_bytes(self.nonce, "little")
        return int(getattr(self, name))

    def pack(self):
        value = 0
        for name, lsb, _ in DESC_FIELDS:
            value |= self.field_value(name) << lsb
        return value

    @classmethod
    def unpack(cls, value):
        fields = {}
        for name, lsb, width in DESC_FIELDS:
            fields[name] = (value >> lsb) & ((1 << width) - 1)
        fields["nonce"] = fields["nonce"].to_bytes(12, "little")
        fields["retx"] = bool(fields["retx"])
        fields["aes256"] = bool(fields["aes256"])
        return cls(**fields)

    @property
    def starts_message(self):
        return self.kind in (KIND_SINGLE, KIND_FIRST)

    @property
    def ends_message(self):
        return self.kind in (KIND_SINGLE, KIND_LAST)

    @property
    def effective_offset(self):
        # a first or single segment starts the message whatever offset is written
        if self.starts_message and not self.retx:
            return 0
        return self.offset

    @property
    def has_header(self):
        if self.retx:
            return self.offset == 0
        return self.starts_message

    def tuser(self):
        return ((self.conn << 43)
                | (self.slot << 35)
                | (int(self.retx) << 34)
                | (self.kind << 32)
                | self.effective_offset)


# TRANSFORM HEADER

PROTOCOL_ID = bytes.fromhex("fd534d42")
HEADER_BYTES = 52
SIGNATURE_OFFSET = 4
FLAGS_ENCRYPTED = 0x0001


def transform_header(descriptor, signature=bytes(16)):
    return (PROTOCOL_ID
            + bytes(signature)
            + descriptor.nonce + bytes(4)
            + descriptor.msg_len.to_bytes(4, "little")
            + bytes(2)
            + FLAGS_ENCRYPTED.to_bytes(2, "little")
            + descriptor.session_id.to_bytes(8, "little"))


def additional_data(descriptor):
    return transform_header(descriptor)[20:HEADER_BYTES]


# STREAM BEATS

@dataclass(frozen=True)
class Beat:
    data: bytes
    keep: int
    last: bool

    @property
    def tdata(self):
        return int.from_bytes(self.data, "little")


def keep_mask(byte_count):
    return (1 << byte_count) - 1


def expected_beat_count(length):
    return (length + 15) // 16


def expected_keep(length, index):
    count = expected_beat_count(length)
    if index < count - 1:
        return 0xFFFF
    return keep_mask(length - 16 * (count - 1))


def pack_beats(data):
    beats = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        beats.append(Beat(chunk + bytes(16 - len(chunk)),
                          keep_mask(len(chunk)),
                          start + 16 >= len(data)))
    return beats


# CONNECTION STATE

@dataclass(frozen=True)
class ConnectionState:
    y: bytes              # None once the message has lost its order
    partial: bytes
    done: int

    @property
    def specified(self):
        return self.y is not None

    def pack(self):
        if not self.specified:
            return None
        return (int.from_bytes(self.y, "little")
                | (int.from_bytes(self.partial, "little") << 128)
                | (self.done << 256))


ZERO_STATE = ConnectionState(bytes(16), bytes(16), 0)


# OUTPUT RECORDS

@dataclass
class Segment:
    descriptor: Descriptor
    header: bytes
    ciphertext: bytes
    signature_specified: bool = True
    saved_state: ConnectionState = None
    tag: bytes = None

    @property
    def tuser(self):
        return self.descriptor.tuser()

    @property
    def data(self):
        return (self.header or b"") + self.ciphertext

    @property
    def beats(self):
        return pack_beats(self.data)


@dataclass
class Patch:
    slot: int
    conn: int
    tag: bytes            # None when the message lost its order

    def pack(self):
        if self.tag is None:
            return None
        return (self.slot
                | (self.conn << 8)
                | (SIGNATURE_OFFSET << 16)
                | (int.from_bytes(self.tag, "little") << 24))


# REGISTER MAP

REG_ID = 0x000
REG_CMD = 0x004
REG_STATUS = 0x008
REG_KEY_CONN = 0x00C
REG_CONFIG = 0x010
REG_KEY = 0x020
REG_HASH = 0x040
REG_HANDOFF_MAX = 0x09C

ID_VALUE = 0x47434D31
CMD_COMMIT = 0x1
CMD_CLEAR = 0x2
RESP_OKAY = 0
RESP_SLVERR = 2
COUNTER_MAX = 0xFFFFFFFF

COUNTER_ADDRESSES = {
    "CNT_SEG_IN": 0x080,
    "CNT_SEG_OUT": 0x084,
    "CNT_PATCH": 0x088,
    "ERR_DESC": 0x08C,
    "ERR_FRAMING": 0x090,
    "ERR_RETX_TAG": 0x094,
    "ERR_ORDER": 0x098,
    "KEY_REJECT": 0x0A0,
}

REGISTER_ADDRESSES = {
    "ID": REG_ID,
    "CMD": REG_CMD,
    "STATUS": REG_STATUS,
    "KEY_CONN": REG_KEY_CONN,
    "CONFIG": REG_CONFIG,
    **{f"KEY{word}": REG_KEY + 4 * word for word in range(8)},
    **{f"HASH{word}": REG_HASH + 4 * word for word in range(4)},
    **COUNTER_ADDRESSES,
    "HANDOFF_MAX": REG_HANDOFF_MAX,
}

RW_ADDRESSES = ({REG_KEY_CONN}
                | {REG_KEY + 4 * word for word in range(8)}
                | {REG_HASH + 4 * word for word in range(4)})


def merge_strobes(old, new, strobes):
    for lane in range(4):
        if (strobes >> lane) & 1:
            mask = 0xFF << (8 * lane)
            old = (old & ~mask) | (new & mask)
    return old


# ENGINE

@dataclass
class KeyEntry:
    key: bytes
    hash_subkey: bytes


@dataclass
class Engine:
    aes_columns: int = None
    lanes: int = None
    registers: dict = field(default_factory=dict)
    counters: dict = field(default_factory=dict)
    key_store: dict = field(default_factory=dict)
    connection_states: dict = field(default_factory=dict)
    tag_store: dict = field(default_factory=dict)
    pending: deque = field(default_factory=deque)
    payload_beats: deque = field(default_factory=deque)
    segments: list = field(default_factory=list)
    patches: list = field(default_factory=list)

    def __post_init__(self):
        if self.aes_columns is None or self.lanes is None:
            package = read_package()
            self.aes_columns = self.aes_columns or package["AES_COLUMNS"]
            self.lanes = self.lanes or package["LANES"]
        self.reset_axil()
        self.clear_counters()

    # RESETS

    def reset_core(self):
        # key store and connection state sit in macros and keep their words
        self.pending.clear()
        self.payload_beats.clear()
        self.tag_store.clear()
        self.clear_counters()

    def reset_axil(self):
        self.registers = {address: 0 for address in RW_ADDRESSES}

    def clear_counters(self):
        self.counters = {name: 0 for name in COUNTER_ADDRESSES}

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    # REGISTERS

    def busy(self, conn):
        return any(descriptor.conn == conn for descriptor in self.pending)

    def write_reg(self, address, data, strobes=0xF):
        if address in RW_ADDRESSES:
            value = merge_strobes(self.registers[address], data, strobes)
            if address == REG_KEY_CONN:
                value &= 0xFF
            self.registers[address] = value
            return RESP_OKAY

        if address != REG_CMD or not strobes & 1:
            return RESP_OKAY

        response = RESP_OKAY
        if data & CMD_COMMIT:
            response = self.commit_key(self.registers[REG_KEY_CONN])
        if data & CMD_CLEAR:
            self.clear_counters()
        return response

    def commit_key(self, conn):
        if self.busy(conn):
            self.count("KEY_REJECT")
            return RESP_SLVERR
        key = b"".join(self.registers[REG_KEY + 4 * word].to_bytes(4, "little")
                       for word in range(8))
        hash_subkey = b"".join(self.registers[REG_HASH + 4 * word].to_bytes(4, "little")
                               for word in range(4))
        self.key_store[conn] = KeyEntry(key, hash_subkey)
        return RESP_OKAY

    def read_reg(self, address):
        # None stands for a value that the model does not predict
        if address in RW_ADDRESSES:
            return self.registers[address], RESP_OKAY
        if address == REG_ID:
            return ID_VALUE, RESP_OKAY
        if address == REG_CONFIG:
            return self.aes_columns | (self.lanes << 4), RESP_OKAY
        if address == REG_STATUS:
            if self.pending:
                return None, RESP_OKAY
            return 0x001, RESP_OKAY
        if address == REG_HANDOFF_MAX:
            return None, RESP_OKAY
        for name, counter_address in COUNTER_ADDRESSES.items():
            if address == counter_address:
                return self.counters[name], RESP_OKAY
        return 0, RESP_OKAY

    def program_key(self, conn, key, hash_subkey=None):
        key = bytes(key)
        if len(key) not in (16, 32):
            raise ValueError("key must be 16 or 32 bytes")
        if hash_subkey is None:
            hash_subkey = cipher_for(key).encrypt_block(bytes(16))
        padded = key + bytes(32 - len(key))
        for word in range(8):
            self.write_reg(REG_KEY + 4 * word,
                           int.from_bytes(padded[4 * word:4 * word + 4], "little"))
        for word in range(4):
            self.write_reg(REG_HASH + 4 * word,
                           int.from_bytes(hash_subkey[4 * word:4 * word + 4], "little"))
        self.write_reg(REG_KEY_CONN, conn)
        return self.write_reg(REG_CMD, CMD_COMMIT)

    # TRAFFIC IN

    def descriptor(self, descriptor):
        if descriptor.length == 0:
            self.count("ERR_DESC")
            return False
        self.count("CNT_SEG_IN")
        if descriptor.starts_message and not descriptor.retx:
            self.tag_store.pop(descriptor.slot, None)
        self.pending.append(descriptor)
        return True

    def payload(self, beats):
        self.payload_beats.extend(beats)

    def send(self, descriptor, data):
        if len(data) != descriptor.length:
            raise ValueError("payload length differs from the descriptor")
        self.payload(pack_beats(bytes(data)))
        return self.descriptor(descriptor)

    # PROCESSING

    def run(self):
        produced = []
        while self.pending:
            descriptor = self.pending[0]
            beat_count = expected_beat_count(descriptor.length)
            if len(self.payload_beats) < beat_count:
                break
            self.pending.popleft()
            beats = [self.payload_beats.popleft() for _ in range(beat_count)]
            produced.extend(self.process(descriptor, beats))
        return produced

    def check_framing(self, descriptor, beats):
        for index, beat in enumerate(beats):
            last = index == len(beats) - 1
            if beat.keep != expected_keep(descriptor.length, index) or beat.last != last:
                self.count("ERR_FRAMING")

    def key_for(self, descriptor):
        entry = self.key_store.get(descriptor.conn)
        if entry is None:
            raise ModelError(f"connection {descriptor.conn} has no committed key")
        key_bytes = 32 if descriptor.aes256 else 16
        return entry.key[:key_bytes], entry.hash_subkey

    def load_state(self, descriptor):
        if descriptor.starts_message:
            return ZERO_STATE
        state = self.connection_states.get(descriptor.conn)
        if state is None:
            raise ModelError(f"connection {descriptor.conn} has no saved state "
                             f"for a {KIND_NAMES[descriptor.kind]} segment")
        if state.done != descriptor.offset:
            self.count("ERR_ORDER")
            return ConnectionState(None, None, state.done)
        return state

    def process(self, descriptor, beats):
        self.check_framing(descriptor, beats)
        plaintext = b"".join(beat.data for beat in beats)[:descriptor.length]
        key, hash_subkey = self.key_for(descriptor)
        offset = descriptor.effective_offset
        ciphertext = xor_bytes(plaintext,
                               keystream(key, descriptor.nonce, offset, descriptor.length))
        segment = Segment(descriptor, None, ciphertext)

        # header
        if descriptor.has_header:
            signature = bytes(16)
            if descriptor.retx:
                if descriptor.slot in self.tag_store:
                    stored = self.tag_store[descriptor.slot]
                    segment.signature_specified = stored is not None
                    signature = stored or bytes(16)
                else:
                    self.count("ERR_RETX_TAG")
            segment.header = transform_header(descriptor, signature)

        self.segments.append(segment)
        self.count("CNT_SEG_OUT")
        produced = [segment]
        if descriptor.retx:
            return produced

        # ghash through the connection state
        state = self.load_state(descriptor)
        end = offset + descriptor.length
        if state.specified:
            y = state.y
            if descriptor.starts_message:
                y = ghash_update(y, hash_subkey, additional_data(descriptor))
            assembled = state.partial[:state.done % 16] + ciphertext
            whole = len(assembled) - len(assembled) % 16
            y = ghash_update(y, hash_subkey, assembled[:whole])
            remainder = assembled[whole:]
            state = ConnectionState(y, zero_pad(remainder) if remainder else bytes(16), end)
        else:
            state = ConnectionState(None, None, end)

        if not descriptor.ends_message:
            self.connection_states[descriptor.conn] = state
            segment.saved_state = state
            return produced

        # tag and patch
        tag = None
        if state.specified:
            remainder = state.partial[:end % 16]
            y = ghash_update(state.y, hash_subkey, zero_pad(remainder))
            y = ghash_update(y, hash_subkey, length_block(32, descriptor.msg_len))
            j0_key = cipher_for(key).encrypt_block(counter_block(descriptor.nonce, 1))
            tag = xor_bytes(y, j0_key)
        segment.tag = tag
        self.tag_store[descriptor.slot] = tag
        patch = Patch(descriptor.slot, descriptor.conn, tag)
        self.patches.append(patch)
        self.count("CNT_PATCH")
        produced.append(patch)
        return produced


def make_descriptor(conn, slot, kind, offset, length, msg_len, nonce,
                    session_id=0, aes256=False, retx=False):
    return Descriptor(conn=conn, slot=slot, kind=kind, retx=bool(retx),
                      aes256=bool(aes256), offset=offset, length=length,
                      msg_len=msg_len, nonce=bytes(nonce), session_id=session_id)


def kind_for(offset, length, msg_len):
    if offset == 0:
        return KIND_SINGLE if length >= msg_len else KIND_FIRST
    return KIND_LAST if offset + length >= msg_len else KIND_MIDDLE

