from .aes import cipher_for

# Reduction constant of GF(2^128) in the reflected bit order of GCM.
REDUCTION = 0xE1 << 120


# GHASH

def gf128_mul(x, y):
    # bit 0 of a GCM block is the most significant bit of the integer
    product = 0
    multiple = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= multiple
        if multiple & 1:
            multiple = (multiple >> 1) ^ REDUCTION
        else:
            multiple >>= 1
    return product


def block_to_int(block):
    return int.from_bytes(block, "big")


def int_to_block(value):
    return value.to_bytes(16, "big")


def ghash_update(y, h, data):
    if len(data) % 16:
        raise ValueError("GHASH input must be whole blocks")
    h_value = block_to_int(h)
    y_value = block_to_int(y)
    for start in range(0, len(data), 16):
        y_value = gf128_mul(y_value ^ block_to_int(data[start:start + 16]), h_value)
    return int_to_block(y_value)


def zero_pad(data):
    return data + bytes(-len(data) % 16)


def length_block(aad_bytes, text_bytes):
    return (8 * aad_bytes).to_bytes(8, "big") + (8 * text_bytes).to_bytes(8, "big")


# COUNTER MODE

def counter_block(nonce, counter):
    return bytes(nonce) + (counter & 0xFFFFFFFF).to_bytes(4, "big")


def keystream(key, nonce, offset, length):
    # message byte m uses byte m % 16 of E(K, nonce || m / 16 + 2)
    if length == 0:
        return b""
    cipher = cipher_for(bytes(key))
    first_block = offset // 16
    last_block = (offset + length - 1) // 16
    stream = b"".join(cipher.encrypt_block(counter_block(nonce, block + 2))
                      for block in range(first_block, last_block + 1))
    start = offset % 16
    return stream[start:start + length]


def xor_bytes(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


# WHOLE MESSAGE

def hash_subkey(key):
    return cipher_for(bytes(key)).encrypt_block(bytes(16))


def gcm_encrypt(key, nonce, plaintext, aad):
    if len(nonce) != 12:
        raise ValueError("only 96-bit nonces are used")
    h = hash_subkey(key)
    ciphertext = xor_bytes(plaintext, keystream(key, nonce, 0, len(plaintext)))

    y = ghash_update(bytes(16), h, zero_pad(aad))
    y = ghash_update(y, h, zero_pad(ciphertext))
    y = ghash_update(y, h, length_block(len(aad), len(ciphertext)))

    j0_key = cipher_for(bytes(key)).encrypt_block(counter_block(nonce, 1))
    return ciphertext, xor_bytes(y, j0_key)
