import hashlib
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_manifest(path):
    """{file: hash} from a list written by sha256sum."""
    entries = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        entries[fields[1].lstrip("*")] = fields[0]
    if not entries:
        raise ValueError(f"{path} lists no file")
    return entries


def changed(manifest):
    """Files of a manifest whose content is no longer the one it lists."""
    found = []
    for name, recorded in read_manifest(manifest).items():
        if not Path(name).is_file():
            found.append(f"{name} is missing")
        elif digest(name) != recorded:
            found.append(f"{name} has changed")
    return found
