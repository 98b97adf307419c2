import shutil
import tempfile
from pathlib import Path


def run_cases(cases, keep, prefix, call):
    # each case returns None when the check failed as it must, or what went wrong
    folder = Path(keep or tempfile.mkdtemp(prefix=prefix))
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0
    try:
        for case in cases:
            error = call(case, folder)
            print(f"{case.__name__}: {'caught' if error is None else 'NOT CAUGHT: ' + error}")
            failures += error is not None
    finally:
        if not keep:
            shutil.rmtree(folder)
    return 1 if failures else 0
