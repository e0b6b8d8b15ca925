#!/bin/sh
set -e

poppy sim -f tests/unit/trk_bfly.f --top trk_bfly_tb
