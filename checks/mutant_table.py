# ============================================================================
# mutant_table.py : reads a table of mutants, one a line
# ============================================================================
#
# Four fields apart by " | ": name, source file, sed edit and a last field
# that each check reads in its own way. The edit may hold the separator, so
# it takes what the other fields leave. Blank lines and lines that start
# with "#" are skipped.


def read_table(path, last):
    """Returns (line, name, file, edit, last field) for each mutant."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            head = text.split(" | ", 2)
            tail = head[-1].rsplit(" | ", 1) if len(head) == 3 else []
            fields = [field.strip() for field in head[:2] + tail]
            if len(fields) != 4 or not all(fields):
                raise ValueError("%s:%d: expected name | file | edit | %s" % (path, number, last))
            rows.append(["%s:%d" % (path, number)] + fields)
    if not rows:
        raise ValueError("%s: no mutants" % path)
    return rows
