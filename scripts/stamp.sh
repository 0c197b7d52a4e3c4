#!/bin/sh
# -----------------------------------------------------------------------------
# stamp.sh  Rewrites a stamp only when its inputs' content changes
# -----------------------------------------------------------------------------

set -e
stamp=$1
shift
settings=""
files=""
for word in "$@"; do
    case $word in
        *=*) settings="$settings $word" ;;
        *)   files="$files $word" ;;
    esac
done

fresh=$(mktemp)
trap 'rm -f "$fresh"' EXIT
{
    [ -n "$files" ] && sha256sum $files
    for setting in $settings; do
        echo "$setting"
    done
} > "$fresh"

mkdir -p "$(dirname "$stamp")"
if ! cmp -s "$fresh" "$stamp"; then
    cp "$fresh" "$stamp"
fi
