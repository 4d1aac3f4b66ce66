import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from wdet_model import ClassLoop, Entry


def main():
    trace, interval = sys.argv[1], int(sys.argv[2])
    loop = ClassLoop(update_interval=interval)
    pixels = []
    scores = []
    for line in open(trace):
        words = line.split()
        if words[0] == "entry":
            word = int(words[2])
            loop.load(int(words[1]), Entry.from_words(word & 0xFFFFFFFF, word >> 32))
        elif words[0] == "pixel":
            pixels.append(tuple(int(value) for value in words[1:]))
        elif words[0] == "score":
            scores.append(tuple(int(value) for value in words[1:]))
    if len(pixels) != len(scores):
        sys.exit("%d pixels but %d scores" % (len(pixels), len(scores)))

    mismatches = 0
    for (cycle, cls, k, train, d0, d1), (score_class, score, flags) in zip(pixels, scores):
        result = loop.process(cycle, cls, k, train, d0, d1)
        if (score_class, score, flags) != (cls, result[0], result[1]):
            mismatches += 1
            if mismatches <= 5:
                print("cycle %d class %02x: rtl score %d flags %d, model score %d flags %d"
                      % (cycle, cls, score, flags, result[0], result[1]))
    print("%d pixels, %d updates, %d mismatches" % (len(pixels), loop.updates, mismatches))
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
