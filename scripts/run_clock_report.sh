#!/bin/sh
# clock_report.tcl at each corner and mode, one openroad session each

# ODB names the database and SPEF, if set, its extraction. The corners and
# modes may be given as the first and second arguments.
cd "$(dirname "$0")/.." || exit 2
mkdir -p build/reports
status=0
for corner in ${1:-SS FF}; do
    for mode in ${2:-func shift}; do
        report=build/reports/clock_report_${mode}_${corner}
        rm -f "$report.txt"
        CORNER=$corner MODE=$mode openroad -no_splash -threads "${THREADS:-2}" -exit scripts/clock_report.tcl \
            > "$report.log" 2>&1
        result=$?
        if [ -f "$report.txt" ]; then
            cat "$report.txt"
        else
            echo "clock_report $mode $corner: no report written (see $report.log)"
            result=2
        fi
        echo "clock_report $mode $corner: exit $result"
        echo
        [ "$result" -ne 0 ] && status=1
    done
done
exit $status
