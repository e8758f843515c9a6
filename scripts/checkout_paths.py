import os
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent


def prefixes(root):
    """Each absolute form of the checkout root, longest first, with what stands for it."""
    pairs = {str(root.absolute()): "", str(root.resolve()): ""}
    # The build folder may be a link to a cache elsewhere on the machine
    for entry in root.iterdir():
        if entry.is_symlink() and entry.is_dir():
            pairs[str(entry.resolve())] = entry.name + "/"
    return sorted(pairs.items(), key=lambda pair: -len(pair[0]))


def relative_text(text, root=ROOT):
    for prefix, replacement in prefixes(Path(root)):
        text = text.replace(prefix + "/", replacement)
    return text


def relative_path(path, root=ROOT):
    """The path from the checkout root, or as given where it lies outside."""
    shown = relative_text(os.path.abspath(path), root)
    return shown if not os.path.isabs(shown) else str(path)
