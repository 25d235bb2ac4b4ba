#!/usr/bin/env bash
# Peak memory of a command and its children
#
# Usage: scripts/peak_memory.sh REPORT COMMAND [ARGUMENTS...]
#
# Runs COMMAND in a session of its own and samples the resident memory of
# every process in it each 10 s. REPORT gets one line per sample (time in s,
# total GB, largest process in GB, its command) and a last line with the
# peaks. The exit status is that of COMMAND, or 1 when no sample was taken.
# Seen to fail when COMMAND was a missing program: "no sample taken", exit 1
# (the run ended before the first sample).
set -u

report=$1
shift
interval=10
: > "$report"

setsid "$@" &
leader=$!
start=$SECONDS
peak_total=0
peak_single=0
peak_name=""
samples=0

# Sum the resident memory of the session, in kB
sample() {
  ps -o rss=,comm= -s "$leader" 2>/dev/null | awk '
    { total += $1; if ($1 > single) { single = $1; name = $2 } }
    END { if (NR > 0) printf "%d %d %s\n", total, single, name }'
}

while kill -0 "$leader" 2>/dev/null; do
  read -r total single name < <(sample)
  if [ -n "${total:-}" ]; then
    samples=$((samples + 1))
    printf '%d %.2f %.2f %s\n' $((SECONDS - start)) "$(echo "$total / 1048576" | bc -l)" \
      "$(echo "$single / 1048576" | bc -l)" "$name" >> "$report"
    [ "$total" -gt "$peak_total" ] && peak_total=$total
    if [ "$single" -gt "$peak_single" ]; then
      peak_single=$single
      peak_name=$name
    fi
  fi
  total=""
  sleep $interval
done
wait "$leader"
status=$?

if [ $samples -eq 0 ]; then
  echo "no sample taken" | tee -a "$report"
  exit 1
fi
printf 'peak: total %.1f GB, largest process %.1f GB (%s), %d samples over %d s\n' \
  "$(echo "$peak_total / 1048576" | bc -l)" "$(echo "$peak_single / 1048576" | bc -l)" \
  "$peak_name" $samples $((SECONDS - start)) | tee -a "$report"
exit $status
