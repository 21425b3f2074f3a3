import pathlib
import sys


class Result:
    """One line a script, KEY STATUS FIGURE, for the sign-off summary; the exit code follows it."""

    def __init__(self, key, path):
        self.key = key
        self.path = pathlib.Path(path) if path else None
        if self.path:
            self.path.parent.mkdir(parents=True, exist_ok=True)
            self.path.unlink(missing_ok=True)

    def write(self, status, text):
        line = f"{self.key} {status} {' '.join(text.split())}"
        if self.path:
            self.path.write_text(line + "\n")
        print(f"{status}: {self.key}: {text}")

    def passed(self, text):
        self.write("PASS", text)
        sys.exit(0)

    def report(self, text):
        """A figure that is recorded, not judged."""
        self.write("REPORT", text)
        sys.exit(0)

    def fail(self, text):
        self.write("FAIL", text)
        sys.exit(1)
