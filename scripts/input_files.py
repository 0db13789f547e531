"""Input file errors and reading for the own checks."""


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"missing input {path} ({error.strerror})")
