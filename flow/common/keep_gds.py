import hashlib
import shutil
import sys
from pathlib import Path

# The flow merges the GDS again on every call, with a new date in its header,
# so the stream is kept from the first merge of the same inputs (the final DEF
# and any GDS merged into it). Sign-off then sees the same GDS for the same
# layout.
stream = Path(sys.argv[1])
keep = Path(sys.argv[2])
inputs = [Path(argument) for argument in sys.argv[3:]]

digest = hashlib.sha256()
for path in inputs:
    digest.update(hashlib.sha256(path.read_bytes()).digest())
digest = digest.hexdigest()

keep.mkdir(parents=True, exist_ok=True)
kept_digest = keep / "inputs.sha256"
kept_stream = keep / stream.name

if kept_stream.exists() and kept_digest.exists() and kept_digest.read_text().strip() == digest:
    shutil.copyfile(kept_stream, stream)
    print(f"{stream.name}: kept from the first merge of these inputs")
else:
    shutil.copyfile(stream, kept_stream)
    kept_digest.write_text(digest + "\n")
    print(f"{stream.name}: new inputs, stream kept")
