"""SRSTX reference model."""

import os
import sys

# The modules import each other by their own names, so the model works both as
# this package and from a path that points into model/.
_here = os.path.dirname(os.path.abspath(__file__))
if _here not in sys.path:
    sys.path.insert(0, _here)
