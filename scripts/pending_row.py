import sys

key = sys.argv[1]
rows = {}
with open("signoff/pending") as handle:
    for line in handle:
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
if key not in rows:
    print(f"FAIL {key}: failed and not listed in signoff/pending")
    sys.exit(1)
print(f"OPEN {key}: {rows[key]}")
