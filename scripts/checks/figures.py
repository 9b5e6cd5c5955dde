import sys
import traceback


class CannotRun(Exception):
    pass


def figure(name, value):
    if isinstance(value, float):
        value = f"{value:.2f}"
    print(f"FIGURE {name} {value}", flush=True)


def verdict(check, misses):
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"{check}: {len(misses)} misses")
        return 1
    print(f"{check}: met")
    return 0


# A check that cannot run, or crashes, ends with exit 2 and the word CANNOT,
# so that neither a pass nor a miss can be mistaken for it.
def run(check, main):
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"CANNOT {check}: {error}")
        sys.exit(2)
    except OSError as error:
        print(f"CANNOT {check}: {error}")
        sys.exit(2)
    except Exception as error:
        traceback.print_exc()
        print(f"CANNOT {check}: crashed, {type(error).__name__}: {error}")
        sys.exit(2)
