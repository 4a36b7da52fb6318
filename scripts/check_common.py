# Messages and inputs of the project's own check scripts

import os
import sys


class Messages:
    """Print a script's progress and faults, and stop it when it cannot go on.

    tag names the script in every line. closing gives the line printed after a fatal fault.
    before_stop, when given, is called with the fault's text before that line.
    """

    def __init__(self, tag, closing, before_stop=None):
        self.tag = tag
        self.closing = closing
        self.before_stop = before_stop

    def say(self, text):
        print(f"{self.tag}: {text}", flush=True)

    def stop(self, text):
        if self.before_stop is not None:
            self.before_stop(text)
        print(f"FAULT: {text}", flush=True)
        self.say(self.closing() if callable(self.closing) else self.closing)
        sys.exit(1)

    def need(self, name):
        """Return an environment variable, stopping when it is unset or empty."""
        value = os.environ.get(name, "")
        if not value:
            self.stop(f"{name} is not set")
        return value

    def need_file(self, path):
        """Return a path, stopping when it is not a file."""
        if not os.path.isfile(path):
            self.stop(f"{path} is missing")
        return path
