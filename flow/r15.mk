# fbc_top_r15, release 1.5's top: fbc_top_r14's recipe on release 1.5's RTL
# (make -f flow/r15.mk from the project's root, after bash eco/eco2/apply.sh)

RUN := r15
include $(dir $(lastword $(MAKEFILE_LIST)))r14.mk
