import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.link import receive_frame, token_parse  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Write the character streams of the committed cases with the frames the model receives.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cases", default="tests/cases")
    arguments = parser.parse_args()

    streams = {}
    for path in sorted(glob.glob(os.path.join(arguments.cases, "*", "links.txt"))):
        case = os.path.basename(os.path.dirname(path))
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                period, hybrid, *texts = line.split()
                tokens = None if texts == ["OFF"] else [token_parse(text) for text in texts]
                streams.setdefault((case, int(hybrid)), []).append(tokens)

    frames = 0
    with open(arguments.output, "w") as handle:
        for (case, hybrid), periods in sorted(streams.items()):
            handle.write(f"S {hybrid} {case}\n")
            for tokens in periods:
                if tokens is None:
                    handle.write("I 80\n")
                    continue
                received = receive_frame(tokens, hybrid)
                if received.header:
                    hits = " ".join(f"{strip} {pulse & 0xFF}" for strip, pulse in received.hits)
                    handle.write(f"F {received.number} {int(received.freeze)} "
                                 f"{int(received.invalid)} {len(received.hits)} {hits}".rstrip() + "\n")
                    frames += 1
                handle.write(" ".join("E" if kind == "E" else f"{kind}{value:02X}"
                                      for kind, value in tokens) + "\n")
        handle.write("END\n")
    print(f"wrote {len(streams)} streams with {frames} frames to {arguments.output}")


if __name__ == "__main__":
    main()
