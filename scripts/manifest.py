import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="List every file of a package with its size and SHA-256.")
    parser.add_argument("root")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="paths under the root that must be present")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.root)
    output = Path(arguments.output).resolve()
    files = sorted(path for path in root.rglob("*") if path.is_file() and path.resolve() != output)
    names = {path.relative_to(root).as_posix() for path in files}
    missing = [name for name in arguments.expect if name not in names]
    empty = [path.relative_to(root).as_posix() for path in files if path.stat().st_size == 0]
    if missing or empty:
        for name in missing:
            print(f"FAIL manifest: {name} is missing")
        for name in empty:
            print(f"FAIL manifest: {name} is empty")
        return 1

    lines = [f"# Hand-off package of Cassis-QAP, run {arguments.run}, commit {arguments.commit}",
             "# Written by scripts/manifest.py: SHA-256, size in bytes, path",]
    for path in files:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {path.stat().st_size:>12}  {path.relative_to(root).as_posix()}")
    output.write_text("\n".join(lines) + "\n")
    print(f"{output}: {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
