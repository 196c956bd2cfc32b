# ----------------------------------------------------------------------------
# model.mk : protocol model checks and ingress sizing
# ----------------------------------------------------------------------------
# Not part of CI. Needs the Debian package rumur and a C compiler.

MODEL_OUT     := build/model
MODEL_CHECK   := bash model/murphi/check.sh $(MODEL_OUT)
MODEL_MESSAGE := model/murphi/reorder_message.m
MODEL_CYCLE   := model/murphi/reorder_cycle.m

.PHONY: model model-message model-cycle model-sizing model-tools

model: model-message model-sizing model-cycle

model-tools:
	apt-get install -y rumur

# Message level
# The fault runs must report their error, which shows each check can fail.
model-message:
	$(MODEL_CHECK) message           $(MODEL_MESSAGE) pass
	$(MODEL_CHECK) message_grant     $(MODEL_MESSAGE) "credit pulse to a sender in reset" FAULT=1
	$(MODEL_CHECK) message_late_copy $(MODEL_MESSAGE) "a valid slot holds a record of its own window" FAULT=2
	$(MODEL_CHECK) message_reset     $(MODEL_MESSAGE) "every ingress credit is held exactly once|credit pulse beyond the buffer depth" FAULT=3

# Cycle level
# The drain check runs without copies, and with one copy at depth 1, to stay
# under five minutes a run. Two ports at half a record a cycle never hold
# more than two records of one bank, so the wait bound is checked with three
# ports fed straight into their input registers, two of which send only late
# copies.
CONTENTION := PORTS=3 COPIES=0 DIRECT_FEED=true DROP_PORTS=2 READY_FREE=false

# The copy ports also send copies of records already sent. Without a limit
# this run does not finish in five minutes, so it allows four copies and
# the third port sends the window in order. Retire keeps up with that sender
# while pa_ready is high, and each of its records then arrives urgent, so
# pa_ready may be low at one edge to let the pointer lag behind it.
POINTER_COPY := $(CONTENTION) DROP_SENT=true DROP_LIMIT=4 IN_ORDER=true STALL_LIMIT=1

model-cycle:
	$(MODEL_CHECK) cycle_copy         $(MODEL_CYCLE) pass
	$(MODEL_CHECK) cycle_drain        $(MODEL_CYCLE) pass COPIES=0 DRAIN_CHECK=true
	$(MODEL_CHECK) cycle_copy_drain   $(MODEL_CYCLE) pass DEPTH=1 DRAIN_CHECK=true
	$(MODEL_CHECK) cycle_contention   $(MODEL_CYCLE) pass $(CONTENTION)
	$(MODEL_CHECK) cycle_duplicate    $(MODEL_CYCLE) "slot that holds a record|set and cleared at one edge" FAULT=1
	$(MODEL_CHECK) cycle_priority     $(MODEL_CYCLE) "waits beyond the bound" FAULT=2 $(CONTENTION)
	$(MODEL_CHECK) cycle_wait_late    $(MODEL_CYCLE) "waits beyond the bound" FAULT=5 $(CONTENTION)
	$(MODEL_CHECK) cycle_wait_one     $(MODEL_CYCLE) "waits beyond the bound" WAIT_BOUND=1 $(CONTENTION)
	$(MODEL_CHECK) cycle_read_next    $(MODEL_CYCLE) "not the one written at this seq" FAULT=3 COPIES=0
	$(MODEL_CHECK) cycle_valid_early  $(MODEL_CYCLE) "a valid slot holds a record of its own window" FAULT=8
	$(MODEL_CHECK) cycle_write_drop   $(MODEL_CYCLE) "write to a slot that holds a record" FAULT=9
	$(MODEL_CHECK) cycle_grant        $(MODEL_CYCLE) "in reset" FAULT=4 COPIES=0
	$(MODEL_CHECK) cycle_grant_short  $(MODEL_CYCLE) "in reset" GRANT_DELAY=10 COPIES=0
	$(MODEL_CHECK) cycle_pointer_copy $(MODEL_CYCLE) pass $(POINTER_COPY)
	$(MODEL_CHECK) cycle_port_order   $(MODEL_CYCLE) "waits beyond the bound" FAULT=6 $(POINTER_COPY)
	$(MODEL_CHECK) cycle_drop_urgent  $(MODEL_CYCLE) "waits beyond the bound" FAULT=7 $(POINTER_COPY)

model-sizing:
	python3 model/sizing/ingress_depth.py --generator balanced
