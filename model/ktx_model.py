"""Reference model of the KTX record engine.

Records are computed bit-exact from the plaintext, the flow state and the host
commands. AES-128, GHASH and HKDF-Expand-Label are implemented here. HMAC and
SHA-256 come from the Python standard library.
"""

import hashlib
import hmac

FLOWS = 256
MAX_LENGTH = 16384


# aes-128

def _xtime(value):
    value <<= 1
    return (value ^ 0x11B) & 0xFF if value & 0x100 else value


def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_multiply(a, b) == 1:
                inverse[a] = b
                break
    table = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        table.append(y ^ 0x63)
    return table


SBOX = _make_sbox()


def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def aes_encrypt(key, block):
    assert len(key) == 16 and len(block) == 16
    round_keys = expand_key(key)
    state = [block[i] ^ round_keys[0][i] for i in range(16)]
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if round_index != 10:
            mixed = []
            for c in range(4):
                a = state[4 * c:4 * c + 4]
                doubled = [_xtime(b) for b in a]
                mixed += [
                    doubled[0] ^ doubled[1] ^ a[1] ^ a[2] ^ a[3],
                    a[0] ^ doubled[1] ^ doubled[2] ^ a[2] ^ a[3],
                    a[0] ^ a[1] ^ doubled[2] ^ doubled[3] ^ a[3],
                    doubled[0] ^ a[0] ^ a[1] ^ a[2] ^ doubled[3],
                ]
            state = mixed
        state = [state[i] ^ round_keys[round_index][i] for i in range(16)]
    return bytes(state)


# ghash

GCM_R = 0xE1 << 120


def gf128_multiply(x, y):
    product = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= v
        v = (v >> 1) ^ GCM_R if v & 1 else v >> 1
    return product


def ghash(h, aad, ciphertext):
    h_value = int.from_bytes(h, "big")
    blocks = []
    for data in (aad, ciphertext):
        padded = data + bytes(-len(data) % 16)
        blocks += [padded[i:i + 16] for i in range(0, len(padded), 16)]
    blocks.append((8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big"))
    y = 0
    for block in blocks:
        y = gf128_multiply(y ^ int.from_bytes(block, "big"), h_value)
    return y.to_bytes(16, "big")


def _increment32(block):
    counter = (int.from_bytes(block[12:], "big") + 1) & 0xFFFFFFFF
    return block[:12] + counter.to_bytes(4, "big")


def gcm_encrypt(key, nonce, plaintext, aad):
    assert len(nonce) == 12
    h = aes_encrypt(key, bytes(16))
    j0 = nonce + b"\x00\x00\x00\x01"
    counter = j0
    ciphertext = bytearray()
    for offset in range(0, len(plaintext), 16):
        counter = _increment32(counter)
        stream = aes_encrypt(key, counter)
        chunk = plaintext[offset:offset + 16]
        ciphertext += bytes(a ^ b for a, b in zip(chunk, stream))
    ciphertext = bytes(ciphertext)
    mask = aes_encrypt(key, j0)
    tag = bytes(a ^ b for a, b in zip(ghash(h, aad, ciphertext), mask))
    return ciphertext, tag


# key schedule, RFC 8446 section 7.1 and 7.3

def hmac_sha256(key, message):
    return hmac.new(key, message, hashlib.sha256).digest()


def hkdf_expand(prk, info, length):
    output = b""
    block = b""
    counter = 1
    while len(output) < length:
        block = hmac_sha256(prk, block + info + bytes([counter]))
        output += block
        counter += 1
    return output[:length]


def hkdf_label(label, context, length):
    full_label = b"tls13 " + label
    return length.to_bytes(2, "big") + bytes([len(full_label)]) + full_label + bytes([len(context)]) + context


def hkdf_expand_label(secret, label, context, length):
    return hkdf_expand(secret, hkdf_label(label, context, length), length)


def next_secret(secret):
    return hkdf_expand_label(secret, b"traffic upd", b"", 32)


class TrafficKeys:
    def __init__(self, secret):
        self.secret = bytes(secret)
        self.key = hkdf_expand_label(self.secret, b"key", b"", 16)
        self.iv = hkdf_expand_label(self.secret, b"iv", b"", 12)
        self.h = aes_encrypt(self.key, bytes(16))

    def nonce(self, sequence):
        padded = bytes(4) + sequence.to_bytes(8, "big")
        return bytes(a ^ b for a, b in zip(self.iv, padded))


# record, RFC 8446 section 5.2

def record_header(length):
    return bytes([23, 3, 3]) + (length + 17).to_bytes(2, "big")


def seal_record(keys, sequence, content_type, plaintext):
    header = record_header(len(plaintext))
    inner = bytes(plaintext) + bytes([content_type])
    ciphertext, tag = gcm_encrypt(keys.key, keys.nonce(sequence), inner, header)
    return header + ciphertext + tag


def record_beats(record):
    beats = []
    for offset in range(0, len(record), 16):
        chunk = record[offset:offset + 16]
        beats.append((chunk + bytes(16 - len(chunk)), (1 << len(chunk)) - 1))
    return beats


def effective_plaintext(length, beats):
    """Plaintext that the engine encrypts from the input beats of one record.

    beats is a list of (data, keep, last) tuples up to and including the beat
    with tlast. Returns (plaintext, malformed). Data bytes are used whether or
    not tkeep marks them. A record that ends early is filled with zero bytes,
    and beats after the one that holds the last declared byte are dropped.
    """
    last_index = (length + 15) // 16 - 1
    plaintext = bytearray()
    malformed = False
    for index, (data, keep, last) in enumerate(beats):
        if index <= last_index:
            plaintext += data
            if index < last_index and keep != 0xFFFF:
                malformed = True
            if index == last_index:
                tail = length - 16 * last_index
                if keep != (1 << tail) - 1:
                    malformed = True
                if not last:
                    malformed = True
            elif last:
                malformed = True
    plaintext += bytes(max(0, length - len(plaintext)))
    return bytes(plaintext[:length]), malformed


# flow state, by the flag writer table of the specification

class Flow:
    def __init__(self):
        self.valid = False
        self.live = 0
        self.next_ready = False
        self.pending = 0
        self.job = None
        self.sequence = 0
        self.secret = None
        self.generation_keys = [None, None]
        self.retire_waiting = False


class Event:
    def __init__(self, flow, kind):
        self.flow = flow
        self.kind = kind

    def __repr__(self):
        return f"Event(flow={self.flow}, kind={self.kind})"


class Output:
    def __init__(self, flow, generation, sequence, record, malformed):
        self.flow = flow
        self.generation = generation
        self.sequence = sequence
        self.record = record
        self.malformed = malformed

    def beats(self):
        """(tdata bytes, tkeep, tuser, tlast) for each output beat."""
        beats = record_beats(self.record)
        result = []
        for index, (data, keep) in enumerate(beats):
            last = index == len(beats) - 1
            user = self.flow | (self.generation << 8) | ((1 << 9) if last and self.malformed else 0)
            result.append((data, keep, user, last))
        return result


class Engine:
    """Flags, generations and sequences of every flow.

    Key schedule jobs finish only when complete_job() is called, so a test
    chooses where each derivation ends against the record starts.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.flows = [Flow() for _ in range(FLOWS)]
        self.limit = 0
        self.error_counts = {"drop": 0, "malformed": 0}
        self.error_flows = {"drop": 0, "malformed": 0}
        self.events = []

    def _count_error(self, kind, flow):
        self.error_counts[kind] = min(self.error_counts[kind] + 1, 0xFFFF)
        self.error_flows[kind] = flow

    # commands

    def install(self, flow, secret):
        state = self.flows[flow]
        if state.job is not None and state.job[1] == "active":
            raise RuntimeError("install waits for the active job to end")
        # records between an install and its completion are dropped
        state.valid = False
        state.pending = 0
        state.next_ready = False
        state.secret = bytes(secret)
        state.job = ("install", "queued")

    def retire(self, flow):
        state = self.flows[flow]
        if state.job is not None and state.job[1] == "active":
            raise RuntimeError("retire waits for the active job to end")
        state.valid = False
        state.next_ready = False
        state.pending = 0
        state.job = None

    def set_limit(self, limit):
        self.limit = limit & ((1 << 64) - 1)

    def clear_errors(self):
        for kind in self.error_counts:
            self.error_counts[kind] = 0
            self.error_flows[kind] = 0

    # key schedule

    def start_job(self, flow):
        state = self.flows[flow]
        if state.job is None or state.job[1] != "queued":
            raise RuntimeError(f"flow {flow} has no queued job")
        state.job = (state.job[0], "active")

    def complete_job(self, flow):
        state = self.flows[flow]
        if state.job is None:
            raise RuntimeError(f"flow {flow} has no job")
        kind = state.job[0]
        other = state.live ^ 1
        if kind == "derive":
            state.secret = next_secret(state.secret)
            state.generation_keys[other] = TrafficKeys(state.secret)
            state.next_ready = True
            self.events.append(Event(flow, 0))
        else:
            state.generation_keys[other] = TrafficKeys(state.secret)
            state.valid = True
            state.next_ready = True
            state.pending = 1
            self.events.append(Event(flow, 1))
        state.job = None
        if state.retire_waiting:
            state.retire_waiting = False
            self.retire(flow)

    def jobs_waiting(self):
        return [f for f, state in enumerate(self.flows) if state.job is not None]

    def complete_all_jobs(self):
        for flow in self.jobs_waiting():
            self.complete_job(flow)

    # records

    def record(self, flow, content_type, length, update, beats=None, plaintext=None):
        """One input record. Returns an Output, or None when it is dropped."""
        if beats is not None:
            plaintext, malformed = effective_plaintext(length, beats)
        else:
            plaintext = bytes(plaintext)
            malformed = False
            assert len(plaintext) == length
        state = self.flows[flow]
        if length == 0 or length > MAX_LENGTH or not state.valid:
            self._count_error("drop", flow)
            return None

        if state.pending and not state.next_ready:
            raise RuntimeError("the record waits until the next generation is derived")
        switch = state.pending != 0
        generation = state.live ^ int(switch)
        sequence = 0 if switch else state.sequence
        state.sequence = (sequence + 1) & ((1 << 64) - 1)
        at_limit = self.limit != 0 and sequence >= self.limit - 1
        state.pending = int(update or at_limit)
        if switch:
            state.live ^= 1
            state.next_ready = False
            if state.job is None:
                state.job = ("derive", "queued")

        keys = state.generation_keys[generation]
        record = seal_record(keys, sequence, content_type, plaintext)
        output = Output(flow, generation, sequence, record, malformed)
        if malformed:
            self._count_error("malformed", flow)
            if state.job is not None and state.job[1] == "active":
                state.retire_waiting = True
            else:
                self.retire(flow)
        return output
