# =============================================================================
# timing_facts.py : reading sign-off timing facts (sta.tsv)
# =============================================================================


def read_facts(path, take, fail):
    """Pass the tab-separated fields of every line but the end line to take.

    A missing file, a line that take cannot read (IndexError or ValueError)
    and a file without its end line each go to fail, which must not return.
    """
    if not path.is_file():
        fail(f"no file {path}")
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "end":
                complete = True
            else:
                take(fields)
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
    if not complete:
        fail(f"{path} has no end line, so the run did not finish")
