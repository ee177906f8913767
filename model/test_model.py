#!/usr/bin/env python3
"""Check the reference model against published figures.

AES-GCM: "The Galois/Counter Mode of Operation (GCM)", Appendix B, test cases
2, 3 and 4. Traffic keys: RFC 8448 "Example Handshake Traces for TLS 1.3",
section 3 (server handshake and application traffic secrets).
Exits with 1 on any mismatch.
"""

import sys

import ktx_model as model

GCM_KEY = "feffe9928665731c6d6a8f9467308308"
GCM_NONCE = "cafebabefacedbaddecaf888"
GCM_PLAINTEXT = (
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"
)
GCM_CIPHERTEXT = (
    "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
    "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"
)

GCM_CASES = [
    {
        "name": "GCM test case 2",
        "key": "00000000000000000000000000000000",
        "nonce": "000000000000000000000000",
        "plaintext": "00000000000000000000000000000000",
        "aad": "",
        "h": "66e94bd4ef8a2c3b884cfa59ca342b2e",
        "ciphertext": "0388dace60b6a392f328c2b971b2fe78",
        "tag": "ab6e47d42cec13bdf53a67b21257bddf",
    },
    {
        "name": "GCM test case 3",
        "key": GCM_KEY,
        "nonce": GCM_NONCE,
        "plaintext": GCM_PLAINTEXT,
        "aad": "",
        "h": "b83b533708bf535d0aa6e52980d53b78",
        "ciphertext": GCM_CIPHERTEXT,
        "tag": "4d5c2af327cd64a62cf35abd2ba6fab4",
    },
    {
        "name": "GCM test case 4",
        "key": GCM_KEY,
        "nonce": GCM_NONCE,
        "plaintext": GCM_PLAINTEXT[:120],
        "aad": "feedfacedeadbeeffeedfacedeadbeefabaddad2",
        "h": "b83b533708bf535d0aa6e52980d53b78",
        "ciphertext": GCM_CIPHERTEXT[:120],
        "tag": "5bc94fbc3221a5db94fae95ae7121a47",
    },
]

TRAFFIC_CASES = [
    {
        "name": "RFC 8448 section 3, server handshake traffic",
        "secret": "b67b7d690cc16c4e75e54213cb2d37b4e9c912bcded9105d42befd59d391ad38",
        "key": "3fce516009c21727d0f2e4e86ee403bc",
        "iv": "5d313eb2671276ee13000b30",
    },
    {
        "name": "RFC 8448 section 3, server application traffic",
        "secret": "a11af9f05531f856ad47116b45a950328204b4f44bfb6b3a4b4f1f3fcb631643",
        "key": "9f02283b6c9c07efc26bb9f2ac92e356",
        "iv": "cf782b88dd83549aadf1e984",
    },
]


def compare(failures, name, field, got, expected):
    if got != bytes.fromhex(expected):
        failures.append(f"{name}: {field} is {got.hex()}, expected {expected}")


def check_gcm(failures):
    for case in GCM_CASES:
        key = bytes.fromhex(case["key"])
        h = model.aes_encrypt(key, bytes(16))
        compare(failures, case["name"], "H", h, case["h"])
        ciphertext, tag = model.gcm_encrypt(
            key,
            bytes.fromhex(case["nonce"]),
            bytes.fromhex(case["plaintext"]),
            bytes.fromhex(case["aad"]),
        )
        compare(failures, case["name"], "ciphertext", ciphertext, case["ciphertext"])
        compare(failures, case["name"], "tag", tag, case["tag"])


def check_traffic_keys(failures):
    for case in TRAFFIC_CASES:
        keys = model.TrafficKeys(bytes.fromhex(case["secret"]))
        compare(failures, case["name"], "key", keys.key, case["key"])
        compare(failures, case["name"], "iv", keys.iv, case["iv"])


def check_record_rules(failures):
    # nonce and header of a record against the AES-GCM primitive
    keys = model.TrafficKeys(bytes.fromhex(TRAFFIC_CASES[0]["secret"]))
    plaintext = bytes(range(40))
    record = model.seal_record(keys, 0x0102030405060708, 0x17, plaintext)
    nonce = bytes(a ^ b for a, b in zip(keys.iv, bytes.fromhex("000000000102030405060708")))
    ciphertext, tag = model.gcm_encrypt(keys.key, nonce, plaintext + b"\x17", bytes.fromhex("1703030039"))
    if record != bytes.fromhex("1703030039") + ciphertext + tag:
        failures.append("record framing does not match header, nonce and AES-GCM")

    # a switch restarts the sequence, the record after a KeyUpdate waits for the next generation and
    # switches, and the next derivation follows the chain
    engine = model.Engine()
    secret = bytes(range(32))
    engine.install(5, secret)
    engine.complete_job(5)
    first = engine.record(5, 23, 3, True, plaintext=b"abc")
    try:
        engine.record(5, 23, 3, False, plaintext=b"abc")
        failures.append("the record after a KeyUpdate does not wait for the next generation")
    except RuntimeError:
        pass
    engine.complete_job(5)
    second = engine.record(5, 23, 3, False, plaintext=b"abc")
    third = engine.record(5, 23, 3, False, plaintext=b"abc")
    expected = [(1, 0), (0, 0), (0, 1)]
    got = [(out.generation, out.sequence) for out in (first, second, third)]
    if got != expected:
        failures.append(f"generations and sequences {got}, expected {expected}")
    updated = model.TrafficKeys(model.next_secret(secret))
    if second.record != model.seal_record(updated, 0, 23, b"abc"):
        failures.append("record after the update does not use the next secret")


def main():
    failures = []
    check_gcm(failures)
    check_traffic_keys(failures)
    check_record_rules(failures)
    for failure in failures:
        print(f"FAIL {failure}")
    checks = 3 * len(GCM_CASES) + 2 * len(TRAFFIC_CASES) + 3
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
