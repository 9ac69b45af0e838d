#!/bin/sh
set -e
cd "$(dirname "$0")"
make --no-print-directory sim
make --no-print-directory lint
