# PROBE, not part of the flow. Joins the read-path rows written by
# p13_eco_round_replay.tcl (the round's estimate) and p13_signoff_read_paths.tcl
# (sign-off's slow parasitics) by endpoint and read data pin, and prints every
# pair below the limit in either view with its loss. Exits 1 when a pair is
# missing from one view or a line is not understood.
# Run: python3 runs/probes/p13_read_path_loss.py ROUND_ROWS SIGNOFF_ROWS [LIMIT] [DERATE_COVER]
import sys


def read_rows(file_name, tag):
    rows = {}
    with open(file_name) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != "READPATH" or fields[1] != tag:
                sys.exit(f"{file_name}:{number}: not a {tag} row: {line.rstrip()}")
            key = (fields[3], fields[4])
            if key in rows:
                sys.exit(f"{file_name}:{number}: {key} twice")
            rows[key] = float(fields[2])
    if not rows:
        sys.exit(f"{file_name}: no rows")
    return rows


round_rows = read_rows(sys.argv[1], "round")
signoff_rows = read_rows(sys.argv[2], "signoff")
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 0.5
cover = float(sys.argv[4]) if len(sys.argv) > 4 else 0.26

selected = {key for key, slack in round_rows.items() if slack < limit}
selected |= {key for key, slack in signoff_rows.items() if slack < limit}
missing = sorted(key for key in selected if key not in round_rows or key not in signoff_rows)
table = []
for key in selected - set(missing):
    table.append((round_rows[key] - signoff_rows[key], key, round_rows[key], signoff_rows[key]))
table.sort(reverse=True)

print(f"{len(round_rows)} round rows, {len(signoff_rows)} sign-off rows, {len(selected)} pairs below {limit} ns")
print(f"{'endpoint':60s} {'macro pin':50s} {'round':>8s} {'signoff':>8s} {'loss':>8s}")
for loss, (endpoint, pin), round_slack, signoff_slack in table:
    flag = "  OVER" if loss > cover else ""
    print(f"{endpoint:60s} {pin:50s} {round_slack:8.4f} {signoff_slack:8.4f} {loss:8.4f}{flag}")
if table:
    loss, (endpoint, pin), _, _ = table[0]
    print(f"largest loss {loss:.4f} ns ({endpoint} through {pin}) against {cover} ns")
    print(f"pairs over {cover} ns: {sum(1 for row in table if row[0] > cover)}")
for endpoint, pin in missing:
    where = "round" if (endpoint, pin) not in round_rows else "signoff"
    print(f"MISSING in {where}: {endpoint} {pin}")
sys.exit(1 if missing or not table else 0)
