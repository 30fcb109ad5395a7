#!/bin/bash
# Four-state simulation from X: tools/simulate.sh TOP [SOURCE | +PLUSARG]...
set -euo pipefail

top=$1
shift
exec poppy sim --top "$top" --threads "${SIM_THREADS:-1}" -nospecify "$@"
