#!/bin/bash
# The stage record of a top build: each stage's DEF md5 and the flow's slack at its end,
# so that a rebuild can be compared with a release stage by stage.
# usage: stage_record.sh STAGE_FOLDER LOG_FOLDER STAGE...
set -euo pipefail
stages=$1
logs=$2
shift 2
printf '%-13s %-32s %s\n' stage "DEF md5" "flow slack at the stage's end (setup WNS, TNS, hold WNS, ps)"
for stage in "$@"; do
  def=$stages/$stage.def
  if [ ! -f "$def" ]; then
    echo "stage_record: $def is missing" >&2
    exit 1
  fi
  # the stage's log: placed is written by the timing stage, routed by the route stage
  case $stage in
    resized) log=resize ;;
    placed) log=timing ;;
    routed) log=route ;;
    final) log=recover ;;
    *) log=$stage ;;
  esac
  slack="-"
  if [ -f "$logs/$log.log" ]; then
    # the last report of each kind in the stage's log; '-' where there is none
    slack=$(awk '/^worst slack max /{s=$NF} /^tns max /{t=$NF} /^worst slack min /{h=$NF}
      END {printf "%s / %s / %s", (s==""?"-":s), (t==""?"-":t), (h==""?"-":h)}' "$logs/$log.log")
  fi
  printf '%-13s %-32s %s\n' "$stage" "$(md5sum < "$def" | cut -d' ' -f1)" "${slack:--}"
done
