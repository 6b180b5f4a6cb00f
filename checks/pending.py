# open items of the project's own checks: signoff/pending rows whose key has no colon

from pathlib import Path

PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def own_items(path=PENDING):
    items = {}
    if not path.exists():
        return items
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if ":" not in key:
            items[key] = reason.strip()
    return items


def judge(check_name, results, path=PENDING):
    """Judge (item, ok, detail) triples; returns the exit code and the report lines."""
    listed = {key[len(check_name) + 1:]: reason for key, reason in own_items(path).items()
              if key.startswith(check_name + ".")}
    lines = []
    failed = False
    for item, ok, detail in results:
        if ok and item in listed:
            lines.append(f"STALE {item}: {detail} (listed as open, now passes: remove its row)")
        elif ok:
            lines.append(f"pass  {item}: {detail}")
        elif item in listed:
            lines.append(f"OPEN  {item}: {detail} (listed: {listed[item]})")
        else:
            lines.append(f"FAIL  {item}: {detail}")
            failed = True
    known = {item for item, _, _ in results}
    for item in sorted(set(listed) - known):
        lines.append(f"STALE {item}: listed as open, but the check has no such item")
    return (1 if failed else 0), lines
