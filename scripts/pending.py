# ---------------------------------------------------------------------
# pending.py
# Open items of a check against its misses
# ---------------------------------------------------------------------


def read_pending(path, prefixes, skip_colon_keys=False):
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if skip_colon_keys and ":" in words[0]:
                continue
            if words[0].startswith(prefixes):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class OpenItems:
    def __init__(self, check, path, prefixes, miss_form="{state}: {key}: {text}",
                 skip_colon_keys=False, distinct=False):
        self.check = check
        self.listed = read_pending(path, prefixes, skip_colon_keys)
        self.miss_form = miss_form
        self.distinct = distinct
        self.misses = []

        # Keys judged so far, where the check keeps them
        self.judged = None

    def say(self, text):
        print(f"{self.check}: {text}")

    def miss(self, key, text):
        state = "listed miss" if key in self.listed else "miss"
        self.say(self.miss_form.format(state=state, key=key, text=text))
        if not (self.distinct and key in self.misses):
            self.misses.append(key)

    def stale(self):
        return sorted(set(self.listed) - set(self.misses))

    def close(self, figure):
        failing = [key for key in self.misses if key not in self.listed]
        stale = self.stale()
        for key in stale:
            if self.judged is None or key in self.judged:
                self.say(f"pending row {key} has nothing failing under it")
            else:
                self.say(f"pending row {key} names nothing that this check judges")
        passed = not failing and not stale
        self.say(f"{'PASS' if passed else 'FAIL'}, {figure}, {len(failing)} not listed")
        return 0 if passed else 1
