import random
from dataclasses import dataclass, field

from .gcm import ghash_update, hash_subkey, zero_pad
from .gcm_engine_model import (KIND_FIRST, KIND_MIDDLE, KIND_SINGLE,
                               Engine, kind_for, make_descriptor)


@dataclass
class Message:
    conn: int
    slot: int
    aes256: bool
    nonce: bytes
    session_id: int
    plaintext: bytes
    cuts: list
    issued: int = 0
    ciphertext: bytes = None
    tag: bytes = None
    pieces: dict = field(default_factory=dict)

    @property
    def segment_count(self):
        return len(self.cuts) - 1

    @property
    def complete(self):
        return self.issued == self.segment_count


def expected_header(message, signature):
    return (b"\xfdSMB"
            + signature
            + message.nonce + b"\x00" * 4
            + len(message.plaintext).to_bytes(4, "little")
            + b"\x00\x00"
            + b"\x01\x00"
            + message.session_id.to_bytes(8, "little"))


def reference_encrypt(key, message):
    from cryptography.hazmat.primitives.ciphers.aead import AESGCM
    aad = expected_header(message, bytes(16))[20:]
    sealed = AESGCM(key).encrypt(message.nonce, message.plaintext, aad)
    return sealed[:-16], sealed[-16:]


# TRAFFIC GENERATION

def random_cuts(rng, length):
    count = rng.choice([1, 1, 2, 3, 4, 6])
    inner = sorted(rng.sample(range(1, length), min(count - 1, length - 1)))
    return [0] + inner + [length]


def random_length(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.randint(1, 16)
    if choice < 0.3:
        return 16 * rng.randint(1, 40)
    return rng.randint(17, 3000)


def random_traffic(seed, message_count=24, connection_count=5, retransmit_rate=0.3):
    rng = random.Random(seed)
    keys = {}
    for conn in rng.sample(range(256), connection_count):
        aes256 = rng.random() < 0.5
        keys[conn] = (rng.randbytes(32 if aes256 else 16), aes256)

    messages = []
    slots = rng.sample(range(256), message_count)
    for index in range(message_count):
        conn = rng.choice(list(keys))
        slot = slots[index]
        if index and rng.random() < 0.15:
            slot = rng.choice([message.slot for message in messages])
        length = random_length(rng)
        message = Message(conn, slot, keys[conn][1], rng.randbytes(12),
                          rng.getrandbits(64), rng.randbytes(length),
                          random_cuts(rng, length))
        message.ciphertext, message.tag = reference_encrypt(keys[conn][0], message)
        messages.append(message)

    queues = {conn: [m for m in messages if m.conn == conn] for conn in keys}
    schedule = []
    while any(queues.values()):
        conn = rng.choice([c for c, queue in queues.items() if queue])
        message = queues[conn][0]
        schedule.append(("segment", message, message.issued))
        message.issued += 1
        if message.complete:
            queues[conn].pop(0)

        if rng.random() < retransmit_rate:
            started = [m for m in messages if m.issued]
            old = rng.choice(started)
            total = len(old.plaintext)
            offset = 0 if rng.random() < 0.35 else rng.randrange(total)
            length = rng.randint(1, min(total - offset, 1500))
            schedule.append(("retransmit", old, (offset, length)))

    for message in messages:
        message.issued = 0
    return keys, messages, schedule


# CHECK

def expect(failures, condition, text):
    if not condition:
        failures.append(text)


def check_beats(failures, label, segment):
    beats = segment.beats
    total = len(segment.data)
    expect(failures, len(beats) == (total + 15) // 16, f"{label}: beat count")
    for index, beat in enumerate(beats):
        last = index == len(beats) - 1
        kept = total - 16 * index if last else 16
        expect(failures, beat.keep == (1 << kept) - 1, f"{label}: tkeep of beat {index}")
        expect(failures, beat.last == last, f"{label}: tlast of beat {index}")
        expect(failures, beat.data[:kept] == segment.data[16 * index:16 * index + kept],
               f"{label}: data of beat {index}")


def check_tuser(failures, label, segment, conn, slot, retx, kind, offset):
    value = segment.tuser
    fields = ((value >> 43) & 0xFF, (value >> 35) & 0xFF, (value >> 34) & 1,
              (value >> 32) & 3, value & 0xFFFFFFFF)
    expect(failures, fields == (conn, slot, int(retx), kind, offset), f"{label}: tuser")


def check_saved_state(failures, label, segment, message, hash_key):
    state = segment.saved_state
    done = message.cuts[message.issued]
    whole = done - done % 16
    aad = expected_header(message, bytes(16))[20:]
    y = ghash_update(bytes(16), hash_key, aad + message.ciphertext[:whole])
    expect(failures, state is not None and state.done == done, f"{label}: saved done")
    expect(failures, state is not None and state.y == y, f"{label}: saved GHASH")
    expect(failures, state is not None
           and state.partial == zero_pad(message.ciphertext[whole:done]) + bytes(16 if done == whole else 0),
           f"{label}: saved partial block")


def run_crosscheck(seed, **options):
    keys, messages, schedule = random_traffic(seed, **options)
    engine = Engine()
    failures = []
    for conn, (key, _) in keys.items():
        expect(failures, engine.program_key(conn, key) == 0, f"key commit of {conn}")

    slot_owner = {}
    retx_without_tag = 0
    descriptors = 0
    for step, (action, message, detail) in enumerate(schedule):
        total = len(message.plaintext)
        if action == "segment":
            index = detail
            offset = message.cuts[index]
            length = message.cuts[index + 1] - offset
            kind = kind_for(offset, length, total)
            if kind in (KIND_FIRST, KIND_SINGLE):
                slot_owner[message.slot] = message
            retx = False
        else:
            offset, length = detail
            kind = kind_for(offset, length, total)
            retx = True

        descriptor = make_descriptor(message.conn, message.slot, kind, offset, length,
                                     total, message.nonce, message.session_id,
                                     message.aes256, retx)
        engine.send(descriptor, message.plaintext[offset:offset + length])
        descriptors += 1
        produced = engine.run()

        label = f"seed {seed} step {step} conn {message.conn} {action} {offset}+{length}"
        expect(failures, len(produced) >= 1, f"{label}: no segment")
        if not produced:
            continue
        segment = produced[0]
        expect(failures, segment.ciphertext == message.ciphertext[offset:offset + length],
               f"{label}: ciphertext")
        check_tuser(failures, label, segment, message.conn, message.slot, retx, kind, offset)
        check_beats(failures, label, segment)

        if not retx:
            message.issued += 1
            message.pieces[offset] = segment.ciphertext
            if kind in (KIND_FIRST, KIND_SINGLE):
                expect(failures, segment.header == expected_header(message, bytes(16)),
                       f"{label}: header")
            else:
                expect(failures, segment.header is None, f"{label}: unexpected header")
            if kind in (KIND_FIRST, KIND_MIDDLE):
                check_saved_state(failures, label, segment, message,
                                  hash_subkey(keys[message.conn][0]))
                expect(failures, len(produced) == 1, f"{label}: unexpected patch")
            else:
                patches = produced[1:]
                expect(failures, len(patches) == 1 and patches[0].tag == message.tag
                       and patches[0].slot == message.slot and patches[0].conn == message.conn,
                       f"{label}: patch record")
            continue

        if offset:
            expect(failures, segment.header is None, f"{label}: unexpected header")
            continue
        owner = slot_owner.get(message.slot)
        if owner is not None and owner.complete:
            signature = owner.tag
        else:
            signature = bytes(16)
            retx_without_tag += 1
        expect(failures, segment.header == expected_header(message, signature),
               f"{label}: retransmitted header")

    for message in messages:
        joined = b"".join(message.pieces[offset] for offset in sorted(message.pieces))
        expect(failures, joined == message.ciphertext, f"seed {seed}: message ciphertext by offset")

    counters = engine.counters
    expect(failures, counters["CNT_SEG_IN"] == descriptors, f"seed {seed}: CNT_SEG_IN")
    expect(failures, counters["CNT_SEG_OUT"] == descriptors, f"seed {seed}: CNT_SEG_OUT")
    expect(failures, counters["CNT_PATCH"] == len(messages), f"seed {seed}: CNT_PATCH")
    expect(failures, counters["ERR_RETX_TAG"] == retx_without_tag, f"seed {seed}: ERR_RETX_TAG")
    for name in ("ERR_DESC", "ERR_FRAMING", "ERR_ORDER", "KEY_REJECT"):
        expect(failures, counters[name] == 0, f"seed {seed}: {name}")
    return failures, len(schedule)
