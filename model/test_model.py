import io
import random
from contextlib import redirect_stdout

import pytest
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from model.__main__ import main
from model.aes import Aes
from model.crosscheck import Message, expected_header, run_crosscheck
from model.gcm import gcm_encrypt
from model.gcm_engine_model import (COUNTER_ADDRESSES, DESC_FIELDS, KIND_FIRST,
                                    KIND_LAST, KIND_MIDDLE, KIND_SINGLE,
                                    REG_CMD, REG_CONFIG, REG_HASH, REG_ID, REG_KEY,
                                    REG_KEY_CONN, RESP_OKAY, RESP_SLVERR, Beat,
                                    Descriptor, Engine, ModelError, pack_beats,
                                    read_package, make_descriptor)
from model.traffic import run_traffic
from model.vectors import AES_CASES, CASES_DIR, aes_failures, gcm_failures, read_cases

KEY128 = bytes.fromhex("feffe9928665731c6d6a8f9467308308")
KEY256 = bytes(range(32))
NONCE = bytes.fromhex("cafebabefacedbaddecaf888")
SESSION = 0x1122334455667788


def reference(key, message_bytes, session=SESSION, nonce=NONCE):
    aad = (nonce + bytes(4) + len(message_bytes).to_bytes(4, "little")
           + b"\x00\x00\x01\x00" + session.to_bytes(8, "little"))
    sealed = AESGCM(key).encrypt(nonce, message_bytes, aad)
    return sealed[:-16], sealed[-16:]


def descriptor(kind, offset, length, msg_len, conn=4, slot=7, retx=False, aes256=False):
    return make_descriptor(conn, slot, kind, offset, length, msg_len, NONCE, SESSION,
                           aes256, retx)


def engine_with_key(conn=4, key=KEY128):
    engine = Engine()
    assert engine.program_key(conn, key) == RESP_OKAY
    return engine


# AES AND GCM AGAINST TYPED-IN VECTORS

def test_fips197_vectors():
    singles, cases = read_cases(AES_CASES)
    assert len(singles) == 2 and len(cases) == 2
    assert aes_failures() == []


def test_gcm_vectors():
    _, cases = read_cases(CASES_DIR / "gcm_mcgrew_viega.txt")
    assert len(cases) == 8
    assert gcm_failures() == []


# AES AND GCM AGAINST THE CRYPTOGRAPHY PACKAGE

@pytest.mark.parametrize("key_bytes", [16, 32])
def test_aes_against_cryptography(key_bytes):
    rng = random.Random(key_bytes)
    for _ in range(20):
        key = rng.randbytes(key_bytes)
        block = rng.randbytes(16)
        encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
        assert Aes(key).encrypt_block(block) == encryptor.update(block) + encryptor.finalize()


@pytest.mark.parametrize("key_bytes", [16, 32])
def test_gcm_against_cryptography(key_bytes):
    rng = random.Random(100 + key_bytes)
    for length in (0, 1, 15, 16, 17, 100, 257):
        key = rng.randbytes(key_bytes)
        nonce = rng.randbytes(12)
        plaintext = rng.randbytes(length)
        aad = rng.randbytes(rng.choice([0, 20, 32]))
        ciphertext, tag = gcm_encrypt(key, nonce, plaintext, aad)
        assert ciphertext + tag == AESGCM(key).encrypt(nonce, plaintext, aad)


# ENGINE AGAINST THE CRYPTOGRAPHY PACKAGE

@pytest.mark.parametrize("seed", range(6))
def test_random_segmentation(seed):
    failures, steps = run_crosscheck(seed)
    assert steps > 40
    assert failures == []


def test_crosscheck_sees_a_wrong_tag(monkeypatch):
    import model.gcm_engine_model as engine_model
    correct = engine_model.length_block
    monkeypatch.setattr(engine_model, "length_block", lambda aad, text: correct(aad, text + 1))
    failures, _ = run_crosscheck(0)
    assert any("patch record" in failure for failure in failures)


@pytest.mark.parametrize("aes256", [False, True])
def test_block_aligned_and_byte_cuts(aes256):
    key = KEY256 if aes256 else KEY128
    message = bytes(range(256)) * 2
    expected_ciphertext, expected_tag = reference(key, message)
    for cuts in ([0, 16, 32, 512], [0, 1, 2, 3, 511, 512], [0, 255, 256, 257, 512]):
        engine = engine_with_key(key=key)
        for start, end in zip(cuts, cuts[1:]):
            kind = KIND_FIRST if start == 0 else KIND_LAST if end == 512 else KIND_MIDDLE
            engine.send(descriptor(kind, start, end - start, 512, aes256=aes256),
                        message[start:end])
        engine.run()
        assert b"".join(segment.ciphertext for segment in engine.segments) == expected_ciphertext
        assert [patch.tag for patch in engine.patches] == [expected_tag]


# FRAMING AND FIELD LAYOUTS

def test_field_positions_match_package():
    package = read_package()
    positions = {name: lsb for name, lsb, _ in DESC_FIELDS}
    assert package["DESC_W"] == 260
    assert package["D_CONN"] == positions["conn"]
    assert package["D_SLOT"] == positions["slot"]
    assert package["D_KIND"] == positions["kind"]
    assert package["D_RETX"] == positions["retx"]
    assert package["D_AES256"] == positions["aes256"]
    assert package["D_OFFSET"] == positions["offset"]
    assert package["D_LENGTH"] == positions["length"]
    assert package["D_MSG_LEN"] == positions["msg_len"]
    assert package["D_NONCE"] == positions["nonce"]
    assert package["D_SESSION"] == positions["session_id"]
    # The RTL names no middle kind: it is the one code left over
    assert (package["KIND_SINGLE"], package["KIND_FIRST"], package["KIND_LAST"]) == (KIND_SINGLE, KIND_FIRST, KIND_LAST)
    assert {KIND_SINGLE, KIND_FIRST, KIND_MIDDLE, KIND_LAST} == {0, 1, 2, 3}
    assert package["SIGNATURE_OFFSET"] == 4
    assert package["PATCH_W"] == 152 and package["TUSER_W"] == 51


def test_descriptor_packing():
    value = descriptor(KIND_LAST, 0x12345678, 0xABCD, 0x9ABCDEF0, conn=0xA5, slot=0x3C,
                       retx=True, aes256=True).pack()
    assert value & 0xFF == 0xA5
    assert (value >> 8) & 0xFF == 0x3C
    assert (value >> 16) & 3 == KIND_LAST
    assert (value >> 18) & 1 == 1
    assert (value >> 19) & 1 == 1
    assert (value >> 20) & 0xFFFFFFFF == 0x12345678
    assert (value >> 52) & 0xFFFF == 0xABCD
    assert (value >> 68) & 0xFFFFFFFF == 0x9ABCDEF0
    assert (value >> 100) & 0xFF == NONCE[0]
    assert (value >> 188) & 0xFF == NONCE[11]
    assert value >> 196 == SESSION
    assert value < 1 << 260
    assert Descriptor.unpack(value).pack() == value


def test_output_framing_and_header():
    engine = engine_with_key()
    message = bytes(range(45))
    engine.send(descriptor(KIND_SINGLE, 0, 45, 45, slot=0x3C), message)
    segment, patch = engine.run()
    assert segment.header[:4] == bytes.fromhex("fd534d42")
    assert segment.header[4:20] == bytes(16)
    assert segment.header[20:32] == NONCE and segment.header[32:36] == bytes(4)
    assert segment.header[36:40] == (45).to_bytes(4, "little")
    assert segment.header[40:44] == bytes.fromhex("00000100")
    assert segment.header[44:52] == SESSION.to_bytes(8, "little")

    beats = segment.beats
    assert len(beats) == 7
    assert [beat.keep for beat in beats] == [0xFFFF] * 6 + [0x0001]
    assert [beat.last for beat in beats] == [False] * 6 + [True]
    assert beats[0].tdata & 0xFFFFFFFF == 0x424D53FD

    assert segment.tuser == (4 << 43) | (0x3C << 35)
    expected_ciphertext, expected_tag = reference(KEY128, message)
    assert segment.ciphertext == expected_ciphertext
    packed = patch.pack()
    assert packed & 0xFF == 0x3C
    assert (packed >> 8) & 0xFF == 4
    assert (packed >> 16) & 0xFF == 4
    assert (packed >> 24).to_bytes(16, "little") == expected_tag


def test_saved_state_layout():
    engine = engine_with_key()
    engine.send(descriptor(KIND_FIRST, 0, 21, 50), bytes(21))
    segment, = engine.run()
    packed = segment.saved_state.pack()
    assert (packed >> 256) & 0xFFFFFFFF == 21
    assert packed >> 288 == 0
    partial = ((packed >> 128) & ((1 << 128) - 1)).to_bytes(16, "little")
    assert partial[:5] == segment.ciphertext[16:21] and partial[5:] == bytes(11)


# DECISIONS THE INTERFACE LEFT OPEN

def test_first_offset_forced_to_zero():
    message = bytes(range(40))
    expected_ciphertext, expected_tag = reference(KEY128, message)
    engine = engine_with_key()
    engine.send(descriptor(KIND_FIRST, 999, 24, 40), message[:24])
    engine.send(descriptor(KIND_LAST, 24, 16, 40), message[24:])
    first, last, patch = engine.run()
    assert first.tuser & 0xFFFFFFFF == 0
    assert first.ciphertext + last.ciphertext == expected_ciphertext
    assert patch.tag == expected_tag
    assert engine.counters["ERR_ORDER"] == 0


def test_length_zero_dropped():
    engine = engine_with_key()
    engine.send(descriptor(KIND_SINGLE, 0, 16, 16, slot=3), bytes(16))
    engine.run()
    assert engine.send(descriptor(KIND_SINGLE, 0, 0, 16, slot=3), b"") is False
    assert engine.run() == []
    assert engine.counters["ERR_DESC"] == 1
    assert engine.counters["CNT_SEG_IN"] == 1
    engine.send(descriptor(KIND_FIRST, 0, 16, 16, slot=3, retx=True), bytes(16))
    segment, = engine.run()
    assert segment.header[4:20] == engine.patches[0].tag
    assert engine.counters["ERR_RETX_TAG"] == 0


def test_new_first_invalidates_slot():
    engine = engine_with_key()
    old = bytes(range(32))
    engine.send(descriptor(KIND_SINGLE, 0, 32, 32, slot=5), old)
    engine.run()
    engine.send(descriptor(KIND_FIRST, 0, 16, 64, slot=5), bytes(16))
    engine.send(descriptor(KIND_FIRST, 0, 32, 32, slot=5, retx=True), old)
    first, retransmitted = engine.run()
    assert retransmitted.header[4:20] == bytes(16)
    assert retransmitted.ciphertext == reference(KEY128, old)[0]
    assert engine.counters["ERR_RETX_TAG"] == 1


def test_retransmission_before_tag():
    engine = engine_with_key()
    message = bytes(100)
    engine.send(descriptor(KIND_FIRST, 0, 60, 100), message[:60])
    engine.send(descriptor(KIND_FIRST, 0, 60, 100, retx=True), message[:60])
    engine.send(descriptor(KIND_LAST, 60, 40, 100), message[60:])
    engine.send(descriptor(KIND_FIRST, 0, 60, 100, retx=True), message[:60])
    first, early, last, patch, late = engine.run()
    assert early.header[4:20] == bytes(16)
    assert late.header == first.header[:4] + patch.tag + first.header[20:]
    assert engine.counters["ERR_RETX_TAG"] == 1


def test_older_message_keeps_its_slot_tag():
    engine = engine_with_key()
    messages = [bytes([slot]) * 40 for slot in (1, 2, 3)]
    for slot, message in zip((1, 2, 3), messages):
        engine.send(descriptor(KIND_SINGLE, 0, 40, 40, slot=slot), message)
    engine.send(descriptor(KIND_SINGLE, 0, 40, 40, slot=1, retx=True), messages[0])
    produced = engine.run()
    retransmitted = produced[-1]
    assert retransmitted.header[4:20] == reference(KEY128, messages[0])[1]
    fields = Message(4, 1, False, NONCE, SESSION, messages[0], [0, 40])
    assert retransmitted.header == expected_header(fields, produced[1].tag)


def test_retransmission_keeps_no_state():
    engine = engine_with_key()
    message = bytes(range(90))
    engine.send(descriptor(KIND_FIRST, 0, 30, 90), message[:30])
    engine.send(descriptor(KIND_MIDDLE, 50, 20, 90, retx=True), message[50:70])
    engine.send(descriptor(KIND_LAST, 30, 60, 90), message[30:])
    produced = engine.run()
    assert produced[1].header is None and produced[1].saved_state is None
    assert produced[1].ciphertext == reference(KEY128, message)[0][50:70]
    assert produced[-1].tag == reference(KEY128, message)[1]
    assert engine.counters["ERR_ORDER"] == 0


def test_order_error_keeps_ciphertext():
    engine = engine_with_key()
    message = bytes(range(80))
    expected_ciphertext, _ = reference(KEY128, message)
    engine.send(descriptor(KIND_FIRST, 0, 30, 80), message[:30])
    engine.send(descriptor(KIND_MIDDLE, 40, 20, 80), message[40:60])
    engine.send(descriptor(KIND_LAST, 60, 20, 80), message[60:])
    first, middle, last, patch = engine.run()
    assert engine.counters["ERR_ORDER"] == 1
    assert middle.ciphertext == expected_ciphertext[40:60]
    assert last.ciphertext == expected_ciphertext[60:]
    assert middle.saved_state.done == 60 and not middle.saved_state.specified
    assert patch.tag is None and patch.pack() is None


def test_middle_without_saved_state_is_refused():
    engine = engine_with_key()
    engine.send(descriptor(KIND_MIDDLE, 16, 16, 64), bytes(16))
    with pytest.raises(ModelError):
        engine.run()


def test_framing_errors_follow_descriptor():
    engine = engine_with_key()
    message = bytes(range(40))
    beats = pack_beats(message)
    beats[0] = Beat(beats[0].data, 0x00FF, True)
    beats[2] = Beat(beats[2].data, 0xFFFF, False)
    engine.payload(beats)
    engine.descriptor(descriptor(KIND_SINGLE, 0, 40, 40))
    segment, patch = engine.run()
    assert engine.counters["ERR_FRAMING"] == 2
    assert segment.ciphertext == reference(KEY128, message)[0]
    assert patch.tag == reference(KEY128, message)[1]


def test_descriptor_waits_for_payload():
    engine = engine_with_key()
    engine.descriptor(descriptor(KIND_SINGLE, 0, 40, 40))
    engine.payload(pack_beats(bytes(40))[:2])
    assert engine.run() == []
    engine.payload(pack_beats(bytes(40))[2:])
    assert len(engine.run()) == 2


# REGISTERS AND KEY COMMITS

def test_key_commit_refused_while_busy():
    engine = engine_with_key()
    message = bytes(range(50))
    engine.send(descriptor(KIND_SINGLE, 0, 50, 50), message)
    assert engine.program_key(4, KEY256[:16]) == RESP_SLVERR
    assert engine.read_reg(COUNTER_ADDRESSES["KEY_REJECT"]) == (1, RESP_OKAY)
    segment, patch = engine.run()
    assert patch.tag == reference(KEY128, message)[1]
    assert engine.program_key(4, KEY256[:16]) == RESP_OKAY
    engine.send(descriptor(KIND_SINGLE, 0, 50, 50), message)
    segment, patch = engine.run()
    assert patch.tag == reference(KEY256[:16], message)[1]


def test_retransmission_makes_connection_busy():
    engine = engine_with_key()
    engine.send(descriptor(KIND_MIDDLE, 16, 16, 64, retx=True), bytes(16))
    assert engine.program_key(4, KEY256[:16]) == RESP_SLVERR
    assert engine.program_key(5, KEY256[:16]) == RESP_OKAY


def test_commit_and_clear_together():
    engine = engine_with_key()
    engine.send(descriptor(KIND_SINGLE, 0, 16, 16), bytes(16))
    engine.write_reg(REG_KEY_CONN, 4)
    assert engine.write_reg(REG_CMD, 3) == RESP_SLVERR
    assert all(value == 0 for value in engine.counters.values())
    assert engine.write_reg(REG_CMD, 1, strobes=0xE) == RESP_OKAY
    assert engine.counters["KEY_REJECT"] == 0


def test_register_map():
    engine = Engine()
    package = read_package()
    assert engine.read_reg(REG_ID) == (0x47434D31, RESP_OKAY)
    assert engine.read_reg(REG_CONFIG) == (package["AES_COLUMNS"] | (package["LANES"] << 4), RESP_OKAY)
    assert engine.read_reg(0x7FC) == (0, RESP_OKAY)
    assert engine.write_reg(REG_ID, 5) == RESP_OKAY
    assert engine.read_reg(REG_ID)[0] == 0x47434D31
    engine.write_reg(REG_KEY + 8, 0x11223344)
    engine.write_reg(REG_KEY + 8, 0xAABBCCDD, strobes=0x5)
    assert engine.read_reg(REG_KEY + 8)[0] == 0x11BB33DD
    engine.write_reg(REG_KEY_CONN, 0x1FF)
    assert engine.read_reg(REG_KEY_CONN)[0] == 0xFF
    engine.write_reg(REG_HASH, 7)
    engine.reset_axil()
    assert engine.read_reg(REG_HASH)[0] == 0


def test_counters_saturate():
    engine = engine_with_key()
    engine.counters["ERR_DESC"] = 0xFFFFFFFF
    engine.descriptor(descriptor(KIND_SINGLE, 0, 0, 16))
    assert engine.counters["ERR_DESC"] == 0xFFFFFFFF


def test_core_reset_keeps_keys_and_clears_tags():
    engine = engine_with_key()
    engine.send(descriptor(KIND_SINGLE, 0, 16, 16, slot=9), bytes(16))
    engine.run()
    engine.reset_core()
    assert engine.counters["CNT_PATCH"] == 0
    engine.send(descriptor(KIND_SINGLE, 0, 16, 16, slot=9, retx=True), bytes(16))
    segment, = engine.run()
    assert segment.header[4:20] == bytes(16)
    assert segment.ciphertext == reference(KEY128, bytes(16))[0]


# COMMAND LINE

def test_traffic_file():
    lines = (CASES_DIR / "model_traffic_example.txt").read_text().splitlines()
    output = []
    engine = run_traffic(lines, output.append)
    text = "\n".join(output)
    message = bytes(range(100))
    _, tag = reference(KEY128, message)
    assert f"patch conn 4 slot 7 tag {tag.hex()}" in text
    assert "key conn 9 aes256 SLVERR" in text
    assert "read KEY_REJECT 0x00000001 OKAY" in text
    assert "read CNT_SEG_IN 0x00000007 OKAY" in text
    assert len(engine.segments) == 7


def test_selftest_entry():
    buffer = io.StringIO()
    with redirect_stdout(buffer):
        assert main(["--selftest"]) == 0
    assert buffer.getvalue().strip().endswith("selftest passed")
