from pathlib import Path

from .aes import SBOX, Aes
from .gcm import gcm_encrypt, ghash_update, hash_subkey, length_block, zero_pad

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
AES_CASES = CASES_DIR / "fips197_aes.txt"
GCM_CASES = CASES_DIR / "gcm_mcgrew_viega.txt"


# CASE FILES

def read_cases(path):
    cases = []
    singles = []
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, value = line.partition(" ")
        if name == "case":
            current = {"case": value}
            cases.append(current)
        elif current is None:
            singles.append((name, value.split()))
        else:
            current[name] = bytes.fromhex(value)
    return singles, cases


# CHECKS

def aes_failures():
    failures = []
    singles, cases = read_cases(AES_CASES)
    for name, values in singles:
        if name == "sbox" and SBOX[int(values[0], 16)] != int(values[1], 16):
            failures.append(f"S-box of {values[0]}")
    for case in cases:
        if Aes(case["key"]).encrypt_block(case["plaintext"]) != case["ciphertext"]:
            failures.append(f"FIPS-197 {case['case']}")
    return failures


def gcm_failures():
    failures = []
    _, cases = read_cases(GCM_CASES)
    for case in cases:
        key = case["key"]
        aad = case.get("aad", b"")
        plaintext = case.get("plaintext", b"")
        ciphertext, tag = gcm_encrypt(key, case["iv"], plaintext, aad)
        label = f"GCM test case {case['case']}"
        if hash_subkey(key) != case["h"]:
            failures.append(f"{label}: H")
        if ciphertext != case.get("ciphertext", b""):
            failures.append(f"{label}: ciphertext")
        if tag != case["tag"]:
            failures.append(f"{label}: tag")
        if "ghash" in case:
            y = ghash_update(bytes(16), case["h"],
                             zero_pad(aad) + zero_pad(ciphertext)
                             + length_block(len(aad), len(ciphertext)))
            if y != case["ghash"]:
                failures.append(f"{label}: GHASH")
    return failures
