import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    missing = []
    empty = []
    width = max(len(name) for name in arguments.files)
    for name in arguments.files:
        path = arguments.folder / name
        if not path.is_file():
            missing.append(name)
            print(f"{name.ljust(width)}  missing")
            continue
        size = path.stat().st_size
        if size == 0:
            empty.append(name)
        print(f"{name.ljust(width)}  {size:>12,d}")

    for name in missing:
        print(f"FAIL {arguments.folder / name} is missing")
    for name in empty:
        print(f"FAIL {arguments.folder / name} is empty")
    if missing or empty:
        return 1
    summary = f"hand-off: {len(arguments.files)} files in {arguments.folder}"
    if "revision.txt" in arguments.files:
        first = (arguments.folder / "revision.txt").read_text().partition("\n")[0].strip()
        if first:
            summary += f", {first}"
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
