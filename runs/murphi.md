# Management protocol, Murphi model

## Release 1.0

`make model` in the release run of d6d46c8 (`runs/release-run.md`) passed
`protocol` at 2,469 states and `protocol_3x3x3` at 104,633 states, and
caught each of the eight planted variants. The run installed rumur
itself.

The model in `model/murphi/management.m` holds one host, one device and a link in each direction. The host has one request outstanding, repeats it at any time until a matching reply arrives, and may restart once, which loses all its state and starts a new session with a new identifier and sequence number 0. Each request is a register write or a domain reset write, chosen when it is first sent. The device executes a request unless its session identifier and sequence number equal those of the kept reply, in which case it sends the kept reply again. A reset request puts its reply in the transmit buffer, and the reset pulse follows as a separate step, before which the device takes no request. The kept reply survives the pulse. Each link holds two messages, delivers them in order, and may lose or duplicate any message it holds. A reply that finds its link full is dropped. Host fields, link slots and the kept reply are undefined while idle.

Ghost state records how often each request was executed and acknowledged, and which request produced each reply.

| Property | Kind |
|---|---|
| no request is executed twice | assertion and invariant |
| a request is acknowledged only with a reply that its own execution produced | assertion and invariant |
| requests of a session are executed in sequence order without a gap, and no request of an old session is executed after one of a newer session | assertion |
| no request is executed between a reset request and its pulse | assertion |
| no state without an enabled rule other than the drained end | deadlock check (`stuck`) |
| from every state the host can finish its last session | liveness |

## Runs

`make model` runs `model/murphi/check.sh`, which builds each variant with `rumur --deadlock-detection stuck --threads 2`, compiles it with `gcc -std=c11 -O2 -mcx16`, and runs it under a 300 s timeout. The protocol must pass. Each other variant plants one change with `perl` and must report its own error. The verifier exits with 0 when it finds fewer errors than `--max-errors`, so the verdict is read from its status line and not from the exit code. The target is not part of CI.

```
$ time make model
variant            result      states seconds  message
protocol           pass          2469    0.06  No error found
protocol_3x3x3     pass        104633    3.27  No error found
no_session         caught         609    0.02  request acknowledged without execution
no_session_drained caught        1118    0.02  request acknowledged without execution
reset_clears_kept  caught         657    0.02  request executed twice
reordering_link    caught         710    0.02  request of an old session executed after a newer one
restart_at_one     caught         673    0.02  request executed ahead of its predecessor
pulse_overtaken    caught         906    0.02  reset pulse after a later request
pulse_never        caught        1656    0.02  deadlock
repeat_unanswered  caught        2469    0.06  liveness property
real	0m39.259s
```

The smallest size where requests collide is two sessions, two requests per session and two messages per link, with 2469 states. The same model with three sessions, three requests and three messages per link has 104,633 states and also passes. Most of the 39 s is spent compiling the ten verifiers. State counts of the failing variants change from run to run, because the verifier uses two threads and stops at its error limit.

| Variant | Change | Result |
|---|---|---|
| `no_session` | session identifier left out of requests and replies | fails |
| `no_session_drained` | as above, and the host restarts only with both links empty | fails |
| `reset_clears_kept` | the reset pulse clears the kept reply | fails |
| `reordering_link` | a link may deliver any message it holds | fails |
| `restart_at_one` | a restarted host starts at sequence number 1 | fails, shows the order check |
| `pulse_overtaken` | the device takes requests while a pulse is pending | fails |
| `pulse_never` | the pulse never happens | fails, shows the deadlock check |
| `repeat_unanswered` | a repeat gets no reply | fails, shows the liveness check |

The check was also run on a copy of the model with the session identifier removed from the protocol itself. Both protocol runs failed, `no_session` could not be planted, and the script exited with 1. With `rumur` taken off the path it stops with `missing tool: rumur` and exit code 1.

## Counterexamples

Without the session identifier, the shortest trace needs no loss at all. The request of the old host is still in the link when the host restarts and sends its own first request, which has the same sequence number.

```
Rule "host sends a new request", k: write fired.    session 0, sequence 0
Rule "host restarts" fired.
Rule "host sends a new request", k: write fired.    session 1, sequence 0, same on the wire
Rule "device takes a request", i: 0 fired.          executes the old request, keeps its reply
Rule "host takes a reply", i: 0 fired.              the new host accepts it
Assertion failed: request acknowledged without execution
```

The new request then matches the kept reply and is never executed. With both links drained before the restart the trace is the one of the design review (DR13): the old session's request 0 is executed and acknowledged, the host restarts, and its request 0 gets the kept reply without being executed.

```
Rule "host sends a new request", k: write fired.
Rule "device takes a request", i: 0 fired.
Rule "host takes a reply", i: 0 fired.
Rule "host restarts" fired.
Rule "host sends a new request", k: write fired.
Rule "device takes a request", i: 0 fired.          matches the kept reply, not executed
Rule "host takes a reply", i: 0 fired.
Assertion failed: request acknowledged without execution
```

If the pulse clears the kept reply, a reset write and its repeat both execute (send, repeat, execute, pulse, execute the repeat). If the link reorders, a late repeat of a reset write arrives after the following write has replaced the kept reply and executes again.

## Decisions

The model could not be written without the rules below, which are proposed for the section "Trace, SDRAM and management" of the specification. Every reply carries the session identifier and sequence number of its request, and the host takes only a reply that matches both. A new session never uses the identifier that the device holds. The model assumes this, and a random identifier of at least 32 bits makes a collision unlikely. A repeat is an exact copy, because the device compares only the identifier and the sequence number. The link must not reorder requests. A request sent before a host restart can still be executed after it. The kept reply is cleared only by power-on, and after a reset request the device sends the reply, pulses the reset, and takes no request until the pulse has ended. The device drops a reply rather than wait for its transmit buffer.

## Not covered

The model works at the level of messages. It leaves out the register handshake to `core_clk`, the reset synchronizers and the pulse length, trace reads and their data, ARP, frame checksums and corrupted messages (a corrupted frame is treated as lost), more than one host, sequence number wrap, and collisions of random session identifiers. The management unit is not built yet, so none of the counterexamples is a testbench case so far.
