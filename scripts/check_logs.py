import re
import sys

# constraints that name nothing, and errors the tools let pass
PATTERNS = [
    re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|matches nothing|no .* match)", re.I),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
]


def main():
    found = 0
    for path in sys.argv[1:]:
        with open(path) as log:
            for number, line in enumerate(log, 1):
                if any(pattern.search(line) for pattern in PATTERNS):
                    print(f"{path}:{number}: {line.rstrip()}")
                    found += 1
    print(f"{found} findings in {len(sys.argv) - 1} logs")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
