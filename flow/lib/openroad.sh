#!/bin/bash
# OpenROAD in the same environment on every machine. Its results follow the heap's layout, which the size of
# the environment shifts, so a session gets only the project's own variables and a fixed PATH and HOME.
keep=(PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent LC_ALL=C)
while IFS= read -r -d '' entry; do
  case $entry in
    FLOW_*|CHECK_*|VIEW_*|PORT_TIMING_*|SCAN_*|REPAIR_*|FINAL_*|PICTURE_*|HANDOFF_*|OPT_WORDS=*|RTL_PORTS=*|FIX_STEP=*|ECO_STEP=*|CI_SDC=*)
      keep+=("$entry") ;;
  esac
done < <(env -0 | sort -z)
exec env -i "${keep[@]}" "${OPENROAD:-openroad}" "$@"
