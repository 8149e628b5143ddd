# Protocol models

.PHONY: model faults messages pipeline

model: messages pipeline

messages pipeline:
	./check.sh $@

# Show that each deliberate fault is caught
faults:
	./check.sh messages 1 "stale answer after an invalidation completed"
	./check.sh messages 2 "read data for another request"
	./check.sh messages 3 "TLB hit on contents from before reset"
	./check.sh messages 4 "stale answer after an invalidation completed"
	./check.sh pipeline 1 "queue overflow"
	./check.sh pipeline 2 "no two TLB ways hold one page"
