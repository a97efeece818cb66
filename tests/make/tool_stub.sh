#!/usr/bin/env bash
# Stands in for every design tool in the tile lock test: a build that is current calls none, so a
# call is written to STUB_LOG and fails. Version queries, which the Makefile makes when it is read,
# answer nothing.
case " $* " in *" --version "*) exit 0 ;; esac
echo "$(basename "$0") $*" >> "$STUB_LOG"
exit 1
