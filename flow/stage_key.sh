#!/bin/sh
# usage: stage_key.sh STAGE KEY_FILE check OUTPUT... -- ITEM...
#        stage_key.sh STAGE KEY_FILE record EXPECTED_KEY -- ITEM...
#        stage_key.sh STAGE KEY_FILE changes -- ITEM...
# items: script:PATH file:PATH input:PATH set:NAME=VALUE stage:NAME=KEY made:PATH=KEY
set -eu
set -f
export LC_ALL=C

stage=$1
key_file=$2
mode=$3
shift 3

fail() {
  echo "stage key of $stage: $*" >&2
  exit 1
}

outputs=""
expected=""
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  case $mode in
    check) outputs="$outputs $1" ;;
    record) expected=$1 ;;
  esac
  shift
done
[ $# -gt 0 ] || fail "no items"
shift

lines=$(mktemp)
files=$(mktemp)
names=$(mktemp)
trap 'rm -f "$lines" "$files" "$names"' EXIT

# files are hashed together at the end; a missing one fails the key
need_file() {
  [ -f "$1" ] || fail "$1 is missing ($2)"
  echo "$1" >> "$files"
}

# partition files by the key of the stage that makes them
made=" "
used=""
lookup() {
  for entry in $made; do
    if [ "${entry%%=*}" = "$1" ]; then
      echo "${entry#*=}"
      return 0
    fi
  done
  return 1
}

# words of a setting that name files: build files by their stage's key, checkout files by content,
# the kit's files by path
setting_line() {
  echo "setting $1 $2" >> "$lines"
  for word in $2; do
    word=${word#\"}
    word=${word%\"}
    case $word in
      build/*)
        key=$(lookup "$word") || fail "$1 names $word, which no stage of the partition makes"
        echo "made $word $key" >> "$lines"
        used="$used $word"
        ;;
      /*) ;;
      */*) need_file "$word" "named by $1" ;;
    esac
  done
}

# a script with the flow files that it sources, and the variables that they read
scripts=" "
add_script() {
  case $scripts in
    *" $1 "*) return ;;
  esac
  scripts="$scripts$1 "
  need_file "$1" "$2"
  sourced=$(awk -v names="$names" '
    {
      line = $0
      while (match(line, /::env\([A-Z_0-9]+\)|environ(\.get\(|\[)"[A-Z_0-9]+"/)) {
        name = substr(line, RSTART, RLENGTH)
        sub(/^(::env\(|environ(\.get\(|\[)")/, "", name)
        sub(/[)"]$/, "", name)
        print name >> names
        line = substr(line, RSTART + RLENGTH)
      }
    }
    $1 == "source" && $2 !~ /^\$/ { print $2 }' "$1")
  for path in $sourced; do
    add_script "$path" "sourced by $1"
  done
}

explicit=" "
for item in "$@"; do
  case $item in
    script:*) add_script "${item#script:}" "a script of the stage" ;;
    file:*) need_file "${item#file:}" "a file of the stage" ;;
    input:*)
      if [ -f "${item#input:}" ]; then
        echo "${item#input:}" >> "$files"
      else
        echo "file ${item#input:} missing" >> "$lines"
      fi
      ;;
    stage:*) echo "stage ${item#stage:}" | tr '=' ' ' >> "$lines" ;;
    made:*) made="$made${item#made:} " ;;
    set:*)
      setting=${item#set:}
      explicit="$explicit${setting%%=*} "
      ;;
    *) fail "unknown item $item" ;;
  esac
done

# settings that make gives, then every other variable that a script reads; the build folder is left
# out, so that a build keeps its keys when it is moved
for item in "$@"; do
  case $item in
    set:*)
      setting=${item#set:}
      setting_line "${setting%%=*}" "${setting#*=}"
      ;;
  esac
done
for name in $(sort -u "$names"); do
  case $explicit in
    *" $name "*) continue ;;
  esac
  [ "$name" = BUILD_DIR ] && continue
  eval "value=\${$name-}"
  setting_line "$name" "$value"
done

if [ -s "$files" ]; then
  sort -u "$files" | tr '\n' '\0' | xargs -0 sha256sum -- | awk '{print "file " $2 " " $1}' >> "$lines"
fi
text=$(sort -u "$lines")
key=$(printf '%s\n' "$text" | sha256sum | cut -c1-64)

case $mode in
  check)
    state=current
    if [ ! -f "$key_file" ] || [ "$(head -1 "$key_file")" != "key $key" ]; then
      state=stale
    fi
    for output in $outputs; do
      [ -e "$output" ] || state=stale
    done
    echo "$key $state$used"
    ;;
  record)
    [ "$key" = "$expected" ] || fail "inputs changed while the stage ran; run make again"
    printf 'key %s\n%s\n' "$key" "$text" > "$key_file"
    ;;
  changes)
    if [ ! -f "$key_file" ]; then
      echo "no key"
    elif [ "$(head -1 "$key_file")" = "key $key" ]; then
      echo "outputs missing"
    else
      printf '%s\n' "$text" > "$lines"
      tail -n +2 "$key_file" | sort -u > "$names"
      comm -3 "$lines" "$names" | awk '{print $2}' | sort -u | tr '\n' ' ' | sed 's/ $/ changed\n/'
    fi
    ;;
  *) fail "unknown mode $mode" ;;
esac
