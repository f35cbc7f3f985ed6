# ============================================================================
# __main__.py: case check from the command line
# ============================================================================

import sys

from .prd_model import main

sys.exit(main())
