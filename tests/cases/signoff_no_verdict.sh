#!/usr/bin/env bash
# expect: signoff_slice +FAIL
# Stands in for a sign-off run that ends without a verdict line, as one that
# was stopped or crashed would.
echo "signoff $*: stopped before its verdict"
