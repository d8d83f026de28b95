#!/bin/bash
# ============================================================================
# rounds.sh  Hold and repair rounds, reused by content key
# ============================================================================

set -u
common=$(cd "$(dirname "$0")" && pwd)

# ============================================================================
# Keys
# ============================================================================
# A session is reused only if its outputs exist and its key file lists
# exactly what a new key lists: the hash of every file that it reads and the
# value of every variable that its scripts read. A variable that names files
# is keyed by their content, and one that names a folder by the files read
# from it, so that a checkout elsewhere keeps its keys.

hash_of() {
  sha256sum < "$1" | cut -c1-64
}

# Variables of one session, and the round list, are not settings.
session_vars='^(ECO_ROUNDS|ECO_ROUND|ECO_INPUT|ECO_SPEF|ECO_OUTPUT|ECO_SUMMARY|HOLD_CORNER|HOLD_INPUT|HOLD_OUTPUT)$'

key_variable() {
  local name=$1 word files=1
  if [ -z "${!name+set}" ]; then
    echo "variable $name unset"
    return
  fi
  for word in ${!name}; do
    [ -f "$word" ] || files=0
  done
  if [ -n "${!name}" ] && [ $files = 1 ]; then
    for word in ${!name}; do
      echo "variable $name $(hash_of "$word") ${word##*/}"
    done
  elif [ ! -d "${!name}" ]; then
    echo "variable $name=${!name}"
  fi
}

# stage_key SCRIPTS NAMES: the scripts, the variables named and every script
# and variable that they reach through $::env() and source.
stage_key() {
  local scripts=$1 names=$2 previous='' name file ref
  while [ "$scripts" != "$previous" ]; do
    previous=$scripts
    names="$names $(grep -ho '::env([A-Za-z0-9_]*)' $scripts | sed 's/::env(\(.*\))/\1/')"
    names=$(printf '%s\n' $names | grep -Ev "$session_vars" | sort -u)
    for name in $names; do
      for file in ${!name:-}; do
        case $file in
          *.tcl | *.sdc) [ -f "$file" ] && scripts="$scripts $file" ;;
        esac
      done
    done
    for ref in $(grep -ho '\$::env([A-Za-z0-9_]*)/[A-Za-z0-9_.]*' $scripts); do
      name=${ref#\$::env(}
      name=${name%%)*}
      file=${!name:-}/${ref#*)/}
      [ -f "$file" ] && scripts="$scripts $file"
    done
    scripts="$scripts $(sed -n 's|^[[:space:]]*source[[:space:]]\+\(/[^[:space:];]*\).*|\1|p' $scripts)"
    scripts=$(printf '%s\n' $scripts | sort -u)
  done
  for file in $scripts; do
    echo "script $(hash_of "$file") ${file##*/}"
  done
  for name in $names; do
    key_variable "$name"
  done
}

# fresh KEY OUTPUTS: KEY.new matches KEY and every output exists.
fresh() {
  local key=$1 file
  shift
  for file in "$@"; do
    [ -f "$file" ] || return 1
  done
  cmp -s "$key" "$key.new"
}

# What differs from the stored key, for the log
changes() {
  if [ ! -f "$1" ]; then
    echo "no key"
    return
  fi
  diff "$1" "$1.new" | sed -n 's/^> //p' |
    awk '$1 == "variable" { split($2, name, "="); print name[1]; next }
         $1 == "script" { print $3; next }
         { print $1 }' | sort -u | paste -sd ' '
}

# ============================================================================
# Hold repair after the tree
# ============================================================================
hold() {
  local input=$RESULTS/4_1_cts.odb corner output key
  for corner in $HOLD_CORNERS; do
    output=$RESULTS/4_2_hold_$corner.odb
    key=${output%.odb}.key
    {
      echo "input $(hash_of "$input")"
      echo "corner $corner"
      stage_key "$common/repair_hold.tcl" "${corner^^}_LIB_FILES"
    } > "$key.new"

    if fresh "$key" "$output"; then
      echo "Hold repair at $corner reused"
      rm "$key.new"
    else
      echo "Hold repair at $corner runs, changed: $(changes "$key")"
      HOLD_CORNER=$corner HOLD_INPUT=$input HOLD_OUTPUT=$output \
        $RUN "$common/repair_hold.tcl" > "$LOGS/4_2_hold_$corner.log" 2>&1 || return 1
      mv "$key.new" "$key"
    fi
    input=$output
  done

  # Global routing follows the date of 4_cts.odb, which is therefore
  # written only when its content changes.
  cmp -s "$input" "$RESULTS/4_cts.odb" || cp "$input" "$RESULTS/4_cts.odb"
}

# ============================================================================
# Repair rounds on the routed database
# ============================================================================
row() {
  printf '%-5s  %-7s  %-6s  %8s  %7s  %7s  %8s  %7s  %7s  %7s  %7s  %9s  %9s  %8s  %s\n' "$@" >> "$table"
}

eco() {
  local input=$RESULTS/6_final.odb spef=$RESULTS/6_final.spef
  local over='' near='' round=0
  local step kind script corner name output key summary status note
  local inserted resized removed rerouted changed setup_before hold_before over_before near_before
  local cap_before slew_before setup_after hold_after cap_used slew_used extract_key

  mkdir -p "$ECO" "$ECO_LOGS" "$REPORTS"
  table=$REPORTS/rounds.txt
  : > "$table"
  row Round Kind Corner Inserted Resized Removed Rerouted Setup Setup Hold Hold "Pins over" "Nets in" "Worst" Note
  row "" "" "" cells cells cells nets before after before after "a limit" "a margin" "cap/slew" ""
  row ----- ------- ------ -------- ------- ------- -------- ------- ------- ------- ------- --------- --------- -------- ----

  for step in $ECO_ROUNDS; do
    round=$((round + 1))
    kind=${step%_if}
    script=ECO_${kind^^}_TCL
    if [ -n "${!script:-}" ]; then
      corner=$ECO_CLOCK_CORNER
    else
      corner=${kind/hold/fast}
    fi

    # A conditional round runs while the round before left a pin over a
    # limit, or a signal net inside the repair's margins.
    if [ "$kind" != "$step" ] && [ "$over" = 0 ] && [ "$near" = 0 ]; then
      row "$round" "$step" "$corner" - - - - - - - - - - - "left out, no pin over a limit or margin"
      echo "ECO round $round ($step) left out: no pin over a slew or capacitance limit or margin"
      continue
    fi

    # Round
    name=6_eco_${round}_$kind
    output=$ECO/$name.odb
    summary=$ECO/$name.round
    key=$ECO/$name.key
    {
      echo "input $(hash_of "$input")"
      echo "spef $(hash_of "$spef")"
      echo "kind $kind"
      stage_key "$common/eco.tcl" "$script ${corner^^}_LIB_FILES SPEF_SCALE_${corner^^}"
    } > "$key.new"

    if fresh "$key" "$output" "$summary"; then
      status=reused
      rm "$key.new"
    else
      echo "ECO round $round ($step) at $corner runs, changed: $(changes "$key")"
      status=ran
      rm -f "$output" "$summary"
      ECO_ROUND=$kind ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$output ECO_SUMMARY=$summary \
        $RUN "$common/eco.tcl" > "$ECO_LOGS/$name.log" 2>&1 || return 1
      read -r inserted resized removed rerouted changed _ < "$summary" || return 1
      if [ "$changed" = 0 ]; then
        cp "$input" "$output"
      fi
      [ -f "$output" ] || return 1
      mv "$key.new" "$key"
    fi
    read -r inserted resized removed rerouted changed \
      setup_before hold_before over_before near_before cap_before slew_before < "$summary"

    # Extraction, or the round's own figures if the database is unchanged
    if [ "$changed" = 0 ]; then
      setup_after=$setup_before
      hold_after=$hold_before
      over=$over_before
      near=$near_before
      cap_used=$cap_before
      slew_used=$slew_before
      note="$status, no change: route and extraction left out"
    else
      extract_key=$ECO/${name}_extract.key
      {
        echo "input $(hash_of "$output")"
        echo "kind $kind"
        echo "corner $corner"
        stage_key "$common/eco_extract.tcl" "${corner^^}_LIB_FILES SPEF_SCALE_${corner^^}"
      } > "$extract_key.new"
      if fresh "$extract_key" "$ECO/$name.spef" "$ECO/$name.violators" "$ECO/$name.slack"; then
        rm "$extract_key.new"
      else
        echo "ECO round $round ($step) extraction runs, changed: $(changes "$extract_key")"
        rm -f "$ECO/$name.spef" "$ECO/$name.violators" "$ECO/$name.slack"
        ECO_ROUND=$kind ECO_INPUT=$output ECO_SPEF=$ECO/$name.spef \
          $RUN "$common/eco_extract.tcl" > "$ECO_LOGS/${name}_extract.log" 2>&1 || return 1
        mv "$extract_key.new" "$extract_key"
      fi
      spef=$ECO/$name.spef
      over=$(cat "$ECO/$name.violators")
      read -r setup_after hold_after near cap_used slew_used < "$ECO/$name.slack"
      note=$status
    fi

    row "$round" "$step" "$corner" "$inserted" "$resized" "$removed" "$rerouted" \
      "$setup_before" "$setup_after" "$hold_before" "$hold_after" "$over" "$near" \
      "$(awk -v cap="$cap_used" -v slew="$slew_used" 'BEGIN { printf "%.0f/%.0f%%", 100 * cap, 100 * slew }')" "$note"
    echo "ECO round $round ($step) at $corner: $inserted inserted, $resized resized, $removed removed," \
      "$rerouted nets routed again; setup $setup_before to $setup_after ns, hold $hold_before to $hold_after ns," \
      "$over pins over a limit, $near nets inside a margin; $note"
    input=$output
  done

  # Hand-off as the variant's 6_1_fill, with the flow's report and GDS
  cmp -s "$input" "$ECO/6_1_fill.odb" || cp "$input" "$ECO/6_1_fill.odb"
  cmp -s "$RESULTS/6_1_fill.sdc" "$ECO/6_1_fill.sdc" || cp "$RESULTS/6_1_fill.sdc" "$ECO/6_1_fill.sdc"
  key=$ECO/6_final.key
  {
    echo "input $(hash_of "$ECO/6_1_fill.odb")"
    echo "sdc $(hash_of "$ECO/6_1_fill.sdc")"
    echo "settings $(grep -Ev '^export (ECO_ROUNDS|FLOW_CORES|NUM_CORES)=' "$VARS_ENV" | sha256sum | cut -c1-64)"
  } > "$key.new"
  if fresh "$key" "$ECO/6_final.odb" "$ECO/6_final.gds"; then
    echo "ECO hand-off reused"
    rm "$key.new"
  else
    eval "$FINISH" || return 1
    mv "$key.new" "$key"
  fi
}

case ${1:-} in
  hold) [ -z "${HOLD_CORNERS:-}" ] || hold ;;
  eco) [ -z "${ECO_ROUNDS:-}" ] || eco ;;
  *) echo "usage: rounds.sh hold|eco" >&2; exit 2 ;;
esac
