#!/bin/bash
# Fails if a file outside tools/ calls a command from the router's own list. Before the search it plants one
# such call in a scratch file and fails unless the search finds it.
set -u
commands=$(laypnr -guide 2>/dev/null | sed -n "s/^Commands of laypnr's own: //p")
if [ -z "$commands" ]; then
  echo "FAIL tool boundary: no list of the router's own commands in laypnr -guide"
  exit 1
fi

search() {
  local found=0
  for command in $commands; do
    grep -rnw --include='*.tcl' --include='*.sdc' --include='*.py' --include='*.sh' --include='Makefile' \
      --include='*.mk' -e "$command" "$@" && found=1
  done
  return $found
}

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
set -- $commands
echo "$1" > "$scratch/stage.tcl"
if search "$scratch" > /dev/null; then
  echo "FAIL tool boundary: the search missed $1 in a planted file"
  exit 1
fi

if ! search flow constraints scripts Makefile; then
  echo "FAIL tool boundary: the router's own commands above are called outside tools/"
  exit 1
fi
echo "PASS tool boundary: none of $(echo $commands | wc -w) router commands outside tools/"
