#!/bin/bash
# MANIFEST of the hand-off views: file, commit, run, bytes, sha256
# Usage: scripts/handoff_manifest.sh DIR RUN FLOW_COMMIT VIEWS_COMMIT
# FLOW_COMMIT made the files copied from the final database (GDS, DEF,
# database and netlist), VIEWS_COMMIT the views written from them.

set -eu
dir=$1
run=$2
flow_commit=$3
views_commit=$4
flow_files="abalone_dpd.gds abalone_dpd.def abalone_dpd.odb abalone_dpd.v"

cd "$dir"
manifest=MANIFEST.tmp
{
    echo "# abalone_dpd hand-off views, written by scripts/handoff_manifest.sh"
    echo "# file commit run bytes sha256"
    for file in $(ls | grep -v '^MANIFEST' | sort); do
        commit=$views_commit
        case " $flow_files " in
            *" $file "*) commit=$flow_commit ;;
        esac
        echo "$file $commit $run $(stat -c %s "$file") $(sha256sum "$file" | cut -d' ' -f1)"
    done
} > $manifest
mv $manifest MANIFEST
grep -v '^#' MANIFEST | column -t
