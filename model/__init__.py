# ----------------------------------------------------------------------------
# __init__.py
# Reference model of the edgel linker
# ----------------------------------------------------------------------------

import importlib

from model import chainer, filter, localizer, merger, splitter

__all__ = ["filter", "localizer", "chainer", "splitter", "merger", "stream"]


def __getattr__(name):
    # stream is loaded on first use so that python3 -m model.stream runs cleanly
    if name == "stream":
        return importlib.import_module("model.stream")
    raise AttributeError(name)
