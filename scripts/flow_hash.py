"""Writes the SHA-256 of the named files' contents and of the settings to STAMP, only when it differs.

Usage: flow_hash.py STAMP FILE... [-- SETTING...]
Make compares the stamp's date with the stage's outputs, so a stage runs again only when the content
of an input or a setting changed, whatever the files' dates.
"""
import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
words = sys.argv[2:]
files, settings = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])
digest = hashlib.sha256()
for name in files:
    digest.update(name.encode() + b"\0")
    digest.update(hashlib.sha256(pathlib.Path(name).read_bytes()).digest())
for setting in settings:
    digest.update(b"setting\0" + setting.encode() + b"\0")
text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
