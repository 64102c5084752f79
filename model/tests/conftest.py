# =============================================================================
# conftest.py : import path for the model tests
# =============================================================================
import os
import sys

# The repository root goes on the path, never model/ itself, because
# model/signal.py would hide the standard library's signal module.
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
