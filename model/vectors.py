import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dirslice import (  # noqa: E402
    EVICT, INV, RD, RFO, WB, WC,
    Config, DirectoryModel, bank_of, encode_request, pack_line,
)

SEED = 5
SOCKETS = 6
CLUSTERS = 0b01
FINAL_OFFSET = 0x800        # final image index = FINAL_OFFSET + PA[21:11]
WORD_DIGITS = 21            # {3'b0, request[63:0], entry[14:0], class[1:0]}
LINE_DIGITS = 128

LEGAL = [r for r in range(10) if Config(SOCKETS, CLUSTERS).legal_requester(r)]
OUTSIDE = [r for r in range(16) if r not in LEGAL]
OPCODE_WEIGHTS = [(RD, 40), (RFO, 20), (INV, 5), (WC, 5), (WB, 15), (EVICT, 15)]

COMMAND = "python3 model/vectors.py"


def data_line(directory, index):
    """Line address PA[45:6] of entry index (PA[10:6]) in a directory line (PA[21:11])."""
    return directory << 5 | index


def random_entry(generator):
    kind = generator.randrange(4)
    owner = generator.choice(LEGAL)
    sharers = {r for r in LEGAL if generator.random() < 0.3}
    if kind == 0:
        return 0
    entry = 0
    if kind in (1, 3):
        entry = 0x10 | owner
    if kind in (2, 3):
        for r in sharers:
            entry |= 1 << (5 + r)
    return entry


class Stream:
    def __init__(self, generator):
        self.generator = generator
        self.words = []
        self.tag = 0

    def legal(self, line, opcode=None, requester=None):
        if opcode is None:
            opcode = self.generator.choices(
                [o for o, _ in OPCODE_WEIGHTS], [w for _, w in OPCODE_WEIGHTS])[0]
        if requester is None:
            requester = self.generator.choice(LEGAL)
        self.add(encode_request(line, opcode, requester, self.tag))

    def add(self, word):
        self.words.append((word, bank_of(word & ((1 << 40) - 1))))
        self.tag = (self.tag + 1) & 0x7F

    def bank_allowed(self, bank, window=6, limit=3):
        recent = [b for _, b in self.words[-(window - 1):]]
        return recent.count(bank) < limit


def build(generator):
    # POOL OF DIRECTORY LINES
    # Warm lines spread over sets, and the hot set holds more lines than ways.
    hot_set = 17
    sets = [s for s in range(64) if s != hot_set]
    warm = [generator.choice(sets) | generator.randrange(4) << 6 for _ in range(14)]
    warm = list(dict.fromkeys(warm))
    hot = [hot_set | tag << 6 for tag in range(17)]
    single_data, single_check, double = warm[-3:]
    warm = warm[:-3]

    memory = {}
    for directory in warm + hot + [single_data, single_check, double]:
        memory[directory] = pack_line([random_entry(generator) for _ in range(32)])
    memory[single_data] ^= 1 << (128 * 1 + 57)
    memory[single_check] ^= 1 << (128 * 2 + 125)
    memory[double] ^= 1 << (128 * 3 + 10) | 1 << (128 * 3 + 99)

    stream = Stream(generator)

    def filler(*avoid, avoid_lines=()):
        for _ in range(100):
            line = data_line(generator.choice(warm), generator.randrange(32))
            bank = bank_of(line)
            if bank not in avoid and stream.bank_allowed(bank) \
                    and all(line >> 5 & 63 != other >> 5 & 63 for other in avoid_lines):
                stream.legal(line)
                return
        raise RuntimeError("no filler fits the bank limit")

    def place(line):
        while not stream.bank_allowed(bank_of(line)):
            filler(bank_of(line))
        stream.legal(line)

    def pair(first, second, distance):
        while not stream.bank_allowed(bank_of(first), limit=1):
            filler(bank_of(first))
        stream.legal(first)
        for _ in range(distance - 1):
            filler(bank_of(first), bank_of(second), avoid_lines=(first, second))
        if not stream.bank_allowed(bank_of(second)):
            raise RuntimeError("pair breaks the bank limit")
        stream.legal(second)

    # WARM-UP
    for directory in warm:
        place(data_line(directory, generator.randrange(32)))
        for _ in range(3):
            filler()

    # COLLISIONS AT DISTANCE 1 TO 12
    for distance in range(1, 13):
        directory = generator.choice(warm)
        index = generator.randrange(32)
        same = data_line(directory, index)
        pair(same, same, distance)

        neighbour = data_line(directory, index & 0x18 | (index + 1 + generator.randrange(7)) & 7)
        pair(same, neighbour, distance)

        other = data_line(generator.choice([d for d in warm if d & 63 != directory & 63]),
                          generator.randrange(32))
        same_set = data_line(directory & 63 | (directory + 64) & 0x7C0, generator.randrange(32))
        pair(data_line(directory, generator.randrange(32)), same_set, distance)
        filler()
        place(other)

    # SEQUENTIAL LINES
    for directory in warm[:3]:
        for index in range(0, 32, 4):
            for offset in range(0, 4, 2):
                place(data_line(directory, index + offset))

    # ERROR REQUESTS AND ECC LINES
    for _ in range(8):
        line = data_line(generator.choice(warm), generator.randrange(32))
        while not stream.bank_allowed(bank_of(line)):
            filler(bank_of(line))
        kind = generator.randrange(4)
        if kind == 0:
            stream.add(encode_request(line, RD, LEGAL[0], stream.tag, bad_parity=True))
        elif kind == 1:
            word = encode_request(line, RFO, LEGAL[1], stream.tag) ^ 1 << generator.randrange(63)
            stream.add(word)
        elif kind == 2:
            stream.add(encode_request(line, 6 + generator.randrange(2), LEGAL[0], stream.tag))
        else:
            stream.add(encode_request(line, RD, generator.choice(OUTSIDE), stream.tag))
        filler()
    for directory in (single_data, single_check, double):
        for _ in range(3):
            line = data_line(directory, generator.randrange(32))
            place(line)
            filler(bank_of(line))

    # HOT SET, MORE LINES THAN WAYS
    # Eight slots between misses to the set keep about twelve of its ways
    # claimed at a time, so no miss finds every way claimed.
    for directory in hot + hot[:4]:
        line = data_line(directory, generator.randrange(32))
        place(line)
        for _ in range(7):
            filler(bank_of(line))

    # No more than three requests to one bank in six slots keeps the write
    # queues well short of full.
    banks = [bank for _, bank in stream.words]
    for i in range(len(banks)):
        if banks[max(0, i - 5):i + 1].count(banks[i]) > 3:
            raise RuntimeError(f"request {i} breaks the bank limit")
    return [word for word, _ in stream.words], memory


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    generator = random.Random(SEED)
    words, memory = build(generator)
    model = DirectoryModel(Config(SOCKETS, CLUSTERS), dict(memory))

    lines = [f"// generated by {COMMAND}, do not edit",
             f"// SOCKETS={SOCKETS} CLUSTERS={CLUSTERS:02b} requests={len(words)}"]
    errors = 0
    for word in words:
        outcome = model.request(word)
        errors += outcome.error
        packed = word << 17 | outcome.entry << 2 | int(outcome.error)
        lines.append(f"{packed:0{WORD_DIGITS}x}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "model_vectors.hex").write_text("\n".join(lines) + "\n")

    final = model.flush()
    image = [f"// generated by {COMMAND}, do not edit"]
    for directory in sorted(memory):
        image.append(f"@{directory:03x}")
        image.append(f"{memory[directory]:0{LINE_DIGITS}x}")
    for directory in sorted(final):
        image.append(f"@{FINAL_OFFSET + directory:03x}")
        image.append(f"{final[directory]:0{LINE_DIGITS}x}")
    (arguments.out / "model_memory.hex").write_text("\n".join(image) + "\n")

    print(f"{len(words)} requests, {errors} answered ERROR, {len(memory)} directory lines")


if __name__ == "__main__":
    main()
