#!/bin/bash
# ---------------------------------------------------------------------------
# wait_for_models.sh : hold a sign-off run until another passes its models
# ---------------------------------------------------------------------------

# Usage: wait_for_models.sh RUN_FOLDER STARTED STATUS
#
# Returns once the sign-off run writing RUN_FOLDER has built both models of
# its mutant check (the two logs under mutants/proofs end, and are newer
# than the STARTED mark of that run), or once that run has ended (STATUS
# exists). Each model takes about 23 GB at the top, so two runs may overlap
# only outside that window.

set -u
folder=$1
started=$2
status=$3

model_done() {
  local log=$folder/mutants/proofs/$1.log
  [ -f "$log" ] && [ "$log" -nt "$started" ] && grep -q '^End of script' "$log"
}

begin=$(date +%s)
while :; do
  if [ -f "$status" ]; then
    echo "wait_for_models: $folder ended after $(( ($(date +%s) - begin) / 60 )) min"
    exit 0
  fi
  if [ -f "$started" ] && model_done proof && model_done spread; then
    echo "wait_for_models: both mutant models of $folder built after $(( ($(date +%s) - begin) / 60 )) min"
    exit 0
  fi
  sleep 20
done
