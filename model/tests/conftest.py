"""Test setup"""

import os
import sys

# Make the model importable when pytest is started from the repository root
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
