from functools import lru_cache


# FIELD ARITHMETIC

def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def gf256_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def gf256_inverse(value):
    # a^254 is the inverse in GF(2^8), and maps 0 to 0 as SubBytes needs
    result = 1
    exponent = 254
    while exponent:
        if exponent & 1:
            result = gf256_mul(result, value)
        value = gf256_mul(value, value)
        exponent >>= 1
    return result


def rotate_left(byte, count):
    return ((byte << count) | (byte >> (8 - count))) & 0xFF


def affine(byte):
    return (byte
            ^ rotate_left(byte, 1)
            ^ rotate_left(byte, 2)
            ^ rotate_left(byte, 3)
            ^ rotate_left(byte, 4)
            ^ 0x63)


SBOX = [affine(gf256_inverse(value)) for value in range(256)]


# ROUND STEPS

def sub_bytes(state):
    return [SBOX[byte] for byte in state]


def shift_rows(state):
    # state byte r + 4c is row r of column c
    return [state[row + 4 * ((column + row) % 4)]
            for column in range(4)
            for row in range(4)]


def mix_column(column):
    a0, a1, a2, a3 = column
    return [
        gf256_mul(a0, 2) ^ gf256_mul(a1, 3) ^ a2 ^ a3,
        a0 ^ gf256_mul(a1, 2) ^ gf256_mul(a2, 3) ^ a3,
        a0 ^ a1 ^ gf256_mul(a2, 2) ^ gf256_mul(a3, 3),
        gf256_mul(a0, 3) ^ a1 ^ a2 ^ gf256_mul(a3, 2),
    ]


def mix_columns(state):
    result = []
    for column in range(4):
        result.extend(mix_column(state[4 * column:4 * column + 4]))
    return result


def add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


# KEY EXPANSION

def expand_key(key):
    if len(key) not in (16, 32):
        raise ValueError("AES key must be 16 or 32 bytes")
    words_in_key = len(key) // 4
    rounds = words_in_key + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(words_in_key)]
    round_constant = 1

    for i in range(words_in_key, 4 * (rounds + 1)):
        word = list(words[i - 1])
        if i % words_in_key == 0:
            word = word[1:] + word[:1]
            word = [SBOX[byte] for byte in word]
            word[0] ^= round_constant
            round_constant = xtime(round_constant)
        elif words_in_key > 6 and i % words_in_key == 4:
            word = [SBOX[byte] for byte in word]
        words.append([a ^ b for a, b in zip(words[i - words_in_key], word)])

    return [sum(words[4 * r:4 * r + 4], []) for r in range(rounds + 1)]


# CIPHER

class Aes:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))
        self.rounds = len(self.round_keys) - 1

    def encrypt_block(self, block):
        if len(block) != 16:
            raise ValueError("AES block must be 16 bytes")
        state = add_round_key(list(block), self.round_keys[0])

        for round_index in range(1, self.rounds):
            state = sub_bytes(state)
            state = shift_rows(state)
            state = mix_columns(state)
            state = add_round_key(state, self.round_keys[round_index])

        state = sub_bytes(state)
        state = shift_rows(state)
        state = add_round_key(state, self.round_keys[self.rounds])
        return bytes(state)


@lru_cache(maxsize=64)
def cipher_for(key):
    return Aes(key)
